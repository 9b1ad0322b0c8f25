// First-cache banks: fill writes, one read a cycle and the bank-to-lane crossbar
module tmu_fetch1_banks (
  input  logic             clk,

  // fill write, all four banks at once
  input  logic             fill_write,
  input  logic [3:0]       fill_slot,
  input  logic             fill_beat,
  input  logic             fill_phase,
  input  logic [3:0][23:0] fill_texel,

  // read, word address per bank
  input  logic             read,
  input  logic [3:0][5:0]  read_word,
  input  logic [1:0]       read_parity,

  // lanes 00, 10, 01, 11 in the cycle after the read
  output logic [3:0][23:0] texel
);

  logic [3:0][27:0] bank_data;
  logic [1:0]       lane_parity;

  // Bank b holds texels with {y[0], x[0]} = b. Lane {dy, dx} of a footprint
  // whose first texel has parity read_parity sits in bank {dy, dx} ^ read_parity.
  for (genvar b = 0; b < 4; b++) begin : bank
    logic [5:0] address;

    always_comb begin
      if (fill_write) begin
        address = {fill_slot, fill_beat, fill_phase};
      end else begin
        address = read_word[b];
      end
    end

    tmu_ram_64x28 ram (
      .clk        (clk),
      .enable     (fill_write | read),
      .write      (fill_write),
      .address    (address),
      .write_data ({4'b0, fill_texel[b]}),
      .read_data  (bank_data[b])
    );
  end

  always_ff @(posedge clk) begin
    if (read && !fill_write) begin
      lane_parity <= read_parity;
    end
  end

  // crossbar
  for (genvar lane = 0; lane < 4; lane++) begin : crossbar
    logic [27:0] word;
    assign word = bank_data[lane[1:0] ^ lane_parity];
    assign texel[lane] = word[23:0];
  end

endmodule
