// Second-cache data: four 256x32 banks chosen by texel parity, fill writes and the read crossbar.
// A fill beat writes one word in every bank, so it takes the banks for the cycle and the read waits.
module tmu_fetch2_banks (
  input  logic            clk,
  input  logic            fill_write,
  input  logic [5:0]      fill_slot,
  input  logic            fill_beat,
  input  logic            fill_phase,
  input  logic [255:0]    fill_data,
  input  logic            issue,
  input  logic            read,
  input  logic [3:0][7:0] read_address,
  input  logic [3:0]      read_used,
  input  logic [3:0]      read_parity,
  output logic [31:0]     texel00,
  output logic [31:0]     texel10,
  output logic [31:0]     texel01,
  output logic [31:0]     texel11
);

  logic [3:0][31:0] bank_data;
  logic             select_read;
  logic             select_x0;
  logic             select_x1;
  logic             select_y0;
  logic             select_y1;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic [7:0]  address;
    logic [31:0] write_data;

    // Fill beat: rows 2*beat and 2*beat+1, columns 2*phase and 2*phase+1
    assign address = fill_write ? {fill_slot, fill_beat, fill_phase} : read_address[b];
    assign write_data = fill_phase ? fill_data[32 * (4 * b[1] + b[0] + 2) +: 32] : fill_data[32 * (4 * b[1] + b[0]) +: 32];

    tmu_ram_256x32 u_ram (
      .clk        (clk),
      .enable     (fill_write || (read && read_used[b])),
      .write      (fill_write),
      .address    (address),
      .write_data (write_data),
      .read_data  (bank_data[b])
    );
  end

  // Crossbar selects, one cycle behind the read
  always_ff @(posedge clk) begin
    if (issue) begin
      select_read <= read;
      select_x0 <= read_parity[0];
      select_x1 <= read_parity[1];
      select_y0 <= read_parity[2];
      select_y1 <= read_parity[3];
    end
  end

  // With x0 equal to x1 the second column selects the first column's bank, which was read
  assign texel00 = select_read ? bank_data[{select_y0, select_x0}] : 32'd0;
  assign texel10 = select_read ? bank_data[{select_y0, select_x1}] : 32'd0;
  assign texel01 = select_read ? bank_data[{select_y1, select_x0}] : 32'd0;
  assign texel11 = select_read ? bank_data[{select_y1, select_x1}] : 32'd0;

endmodule
