// Second-cache miss requests: a two-entry queue per parity class, served round robin.
// An entry holds the block's tag and its set and way. The line address is formed on the way out
// in two registered steps: the low 18 bits of base plus offset, then the upper bits by the carry.
module tmu_fetch2_request (
  input  logic             clk,
  input  logic             rst,
  input  logic [31:0]      env_base,
  input  logic [3:0]       env_log2w,
  input  logic [3:0]       push,
  input  logic [3:0][13:0] push_tag,
  input  logic [3:0][1:0]  push_set,
  input  logic [3:0][1:0]  push_way,
  output logic [3:0]       space,
  output logic             pending,
  output logic             c2_req_valid,
  input  logic             c2_req_ready,
  output logic [39:0]      c2_req_line,
  output logic [5:0]       c2_req_slot
);

  logic [3:0][17:0]      class_head;
  logic [3:0]            write_pointer;
  logic [3:0]            read_pointer;
  logic [3:0][1:0]       count;
  logic [3:0]            not_empty;
  logic                  load;
  logic                  chosen_valid;
  logic                  chosen_load;
  logic [1:0]            chosen_class;
  logic [17:0]           chosen_entry;
  logic [17:0]           next_entry;
  logic [8:0]            block_x;
  logic [8:0]            block_y;
  logic [17:0]           offset;
  logic                  stage_valid;
  logic                  stage_load;
  logic [18:0]           stage_low;
  logic [5:0]            stage_slot;
  logic [3:0]            grant;
  logic [1:0]            grant_class;
  logic [1:0]            last_class;
  logic [3:0]            row_shift;
  logic [21:0]           line_high;

  // Class queues
  for (genvar c = 0; c < 4; c++) begin : g_class
    logic [1:0][17:0] entry;

    assign space[c] = !count[c][1];
    assign not_empty[c] = count[c] != 2'd0;
    assign class_head[c] = entry[read_pointer[c]];

    always_ff @(posedge clk) begin
      if (push[c]) begin
        entry[write_pointer[c]] <= {push_tag[c], push_set[c], push_way[c]};
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        write_pointer[c] <= 1'b0;
        read_pointer[c] <= 1'b0;
        count[c] <= 2'd0;
      end else begin
        if (push[c]) begin
          write_pointer[c] <= !write_pointer[c];
        end
        if (grant[c]) begin
          read_pointer[c] <= !read_pointer[c];
        end
        count[c] <= count[c] + 2'(push[c]) - 2'(grant[c]);
      end
    end
  end

  assign pending = (|not_empty) || chosen_valid || stage_valid || c2_req_valid;

  // Round robin, starting after the class served last
  assign load = !c2_req_valid || c2_req_ready;
  assign stage_load = !stage_valid || load;
  assign chosen_load = !chosen_valid || stage_load;

  always_comb begin
    grant = 4'b0000;
    grant_class = last_class;
    for (int step = 4; step >= 1; step--) begin
      if (not_empty[2'(last_class + 2'(step))]) begin
        grant_class = 2'(last_class + 2'(step));
      end
    end
    grant[grant_class] = chosen_load && (|not_empty);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      chosen_valid <= 1'b0;
      last_class <= 2'd3;
    end else if (chosen_load) begin
      chosen_valid <= |not_empty;
      if (|not_empty) begin
        last_class <= grant_class;
      end
    end
  end

  assign next_entry = class_head[grant_class];

  always_ff @(posedge clk) begin
    if (chosen_load && (|not_empty)) begin
      chosen_class <= grant_class;
      chosen_entry <= next_entry;
    end
  end

  // Low bits of base + by * (width / 4) + bx, with bx below width / 4
  assign block_x = {chosen_entry[10:4], chosen_entry[2], chosen_class[0]};
  assign block_y = {chosen_entry[17:11], chosen_entry[3], chosen_class[1]};
  assign row_shift = env_log2w - 4'd2;
  assign offset = (18'(block_y) << row_shift) | 18'(block_x);

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
    end else if (stage_load) begin
      stage_valid <= chosen_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_load && chosen_valid) begin
      stage_low <= {1'b0, env_base[17:0]} + {1'b0, offset};
      stage_slot <= {chosen_class, chosen_entry[3:0]};
    end
  end

  // Upper bits of the base, plus the carry out of the low sum
  assign line_high = stage_low[18] ? {8'd0, env_base[31:18]} + 22'd1 : {8'd0, env_base[31:18]};

  always_ff @(posedge clk) begin
    if (rst) begin
      c2_req_valid <= 1'b0;
    end else if (load) begin
      c2_req_valid <= stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (load && stage_valid) begin
      c2_req_line <= {line_high, stage_low[17:0]};
      c2_req_slot <= stage_slot;
    end
  end

endmodule
