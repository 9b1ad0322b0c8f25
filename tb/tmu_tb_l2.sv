// L2 model for the testbench: line image, random latency and back-pressure, port checks
`timescale 1ns/1ps

module tmu_tb_l2 (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         l2_req_valid,
  output logic         l2_req_ready,
  input  logic [39:0]  l2_req_data,
  output logic         l2_rsp_valid,
  input  logic         l2_rsp_ready,
  output logic [255:0] l2_rsp_data
);

  localparam int MAX_OUTSTANDING = 16;

  // settings, written by the test
  int latency_min = 5;
  int latency_max = 60;
  int ready_percent = 100;
  int gap_percent = 0;
  bit hold = 0;
  bit check_duplicates = 1;
  int reset_grace = 3;
  real drive_delay = 0.1;

  // line image: line address -> 16 texels, texel i at [32*i +: 32]
  logic [511:0] image [logic [39:0]];

  typedef struct {
    logic [39:0] line;
    int          due;
  } request_t;

  request_t pending[$];
  int       line_requests [logic [39:0]];
  int unsigned random_state = 32'h1234_5678;
  int  cycle = 0;
  int  errors = 0;
  int  requests = 0;
  int  beats = 0;
  int  max_outstanding = 0;
  int  reset_cycles = 0;
  int  fall_edges = 0;
  int  cycles_since_reset = 100;
  bit  ready_seen = 1'b1;
  int  beat_index = 0;
  bit  return_taken = 0;
  bit  return_taken_before = 0;
  bit  held = 0;
  bit  was_in_reset = 0;
  logic [39:0] held_line = '0;

  initial begin
    l2_req_ready = 1'b0;
    l2_rsp_valid = 1'b0;
    l2_rsp_data = '0;
  end

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low)
      return low;
    return low + int'(random_next() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(random_next() % 100) < percent;
  endfunction

  function automatic void report(string text);
    errors++;
    $display("ERROR %0.3f ns l2: %s", $realtime, text);
  endfunction

  function automatic logic [255:0] beat_data(logic [39:0] line, int index);
    logic [511:0] words;
    words = image.exists(line) ? image[line] : '0;
    return index == 0 ? words[255:0] : words[511:256];
  endfunction

  // rising edges at which rst_n was low; transfers complete at the first reset_grace of them
  always @(posedge clk)
    fall_edges = rst_n ? 0 : fall_edges + 1;

  // sample: what the coming rising edge will transfer
  always @(negedge clk) begin
    return_taken = 1'b0;
    if (!rst_n) begin
      cycles_since_reset = 0;
      ready_seen = 1'b0;
      reset_cycles++;
      if (fall_edges >= reset_grace && l2_req_valid === 1'b1)
        report("l2_req_valid high while rst_n is low");
      if (fall_edges >= reset_grace && l2_rsp_ready === 1'b1)
        report("l2_rsp_ready high while rst_n is low");
      held = 1'b0;
      return_taken_before = 1'b0;
    end else begin
      reset_cycles = 0;
      cycles_since_reset++;
      ready_seen = ready_seen || l2_rsp_ready === 1'b1;
      if (cycles_since_reset == 9 && !ready_seen)
        report("l2_rsp_ready not high within eight cycles after rst_n rose");
      if (return_taken_before && l2_rsp_ready === 1'b1)
        report("l2_rsp_ready high in the cycle after a return beat was taken");

      // request held while not ready
      if (held && !(l2_req_valid === 1'b1 && l2_req_data === held_line))
        report($sformatf("request %h withdrawn or changed while not ready (valid %b data %h)",
                         held_line, l2_req_valid, l2_req_data));
      held = l2_req_valid === 1'b1 && l2_req_ready === 1'b0;
      held_line = l2_req_data;

      if (l2_req_valid === 1'b1 && l2_req_ready === 1'b1) begin
        request_t request;
        if (check_duplicates)
          foreach (pending[index])
            if (pending[index].line == l2_req_data)
              report($sformatf("line %h requested again while its first request is outstanding", l2_req_data));
        request.line = l2_req_data;
        request.due = cycle + 1 + random_range(latency_min, latency_max);
        pending.push_back(request);
        requests++;
        if (line_requests.exists(l2_req_data))
          line_requests[l2_req_data]++;
        else
          line_requests[l2_req_data] = 1;
        if (pending.size() > max_outstanding)
          max_outstanding = pending.size();
        if (pending.size() > MAX_OUTSTANDING)
          report($sformatf("%0d requests outstanding", pending.size()));
      end

      return_taken_before = 1'b0;
      if (l2_rsp_valid && l2_rsp_ready === 1'b1) begin
        return_taken = 1'b1;
        return_taken_before = 1'b1;
        beats++;
      end
    end
  end

  // drive, just after the rising edge
  always @(posedge clk) begin
    cycle++;
    #(drive_delay);
    if (!rst_n) begin
      if (!was_in_reset) begin
        pending.delete();
        beat_index = 0;
      end
      was_in_reset = 1'b1;
      l2_req_ready = 1'b0;
      l2_rsp_valid = 1'b0;
    end else begin
      was_in_reset = 1'b0;
      l2_req_ready = chance(ready_percent);

      if (return_taken) begin
        l2_rsp_valid = 1'b0;
        if (beat_index == 1) begin
          void'(pending.pop_front());
          beat_index = 0;
        end else begin
          beat_index = 1;
        end
      end
      if (!l2_rsp_valid && !hold && pending.size() > 0 && pending[0].due <= cycle && !chance(gap_percent)) begin
        l2_rsp_valid = 1'b1;
        l2_rsp_data = beat_data(pending[0].line, beat_index);
      end
    end
  end

endmodule
