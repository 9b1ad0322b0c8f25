// Unit testbench of tmu_csr with both reset paths as in the top level
`timescale 1ns/1ps
module tb_csr;

  logic        clk = 1'b0;
  logic        clk_csr = 1'b0;
  logic        rst_n = 1'b0;
  logic        rst_csr_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        csr_req = 1'b0;
  logic        csr_we = 1'b0;
  logic [15:0] csr_addr = '0;
  logic [31:0] csr_wdata = '0;
  logic        csr_ack;
  logic [31:0] csr_rdata;
  logic [5:0]  quads_in_flight = 6'd0;
  logic        sequence_error_set = 1'b0;
  logic        admit_hold;
  logic [31:0] bump_base;
  logic [3:0]  bump_log2w;
  logic [3:0]  bump_log2h;
  logic        bump_clamp_s;
  logic        bump_clamp_t;
  logic [31:0] env_base;
  logic [3:0]  env_log2w;
  logic [3:0]  env_log2h;
  logic        env_clamp_s;
  logic        env_clamp_t;
  logic [15:0] m00;
  logic [15:0] m01;
  logic [15:0] m10;
  logic [15:0] m11;
  logic [15:0] lum_scale;
  logic [15:0] lum_offset;
  logic        invalidate1;
  logic        invalidate2;

  // 889 ps core clock, 4 ns register clock, no common phase
  initial begin
    #0.13;
    forever #0.4445 clk = ~clk;
  end
  always #2.0 clk_csr = ~clk_csr;

  // Reset paths: synchronizer, then one flop per unit
  logic core_reset_sync;
  logic rst_csr_ahead;
  logic port_in_reset;
  logic rst = 1'b1;
  logic rst_csr = 1'b1;

  tmu_reset_sync u_core_reset (.clk(clk), .rst_n(rst_n), .rst(core_reset_sync));
  tmu_reset_sync u_port_reset (.clk(clk_csr), .rst_n(rst_csr_n), .rst(rst_csr_ahead));
  tmu_reset_sync u_port_reset_core (.clk(clk), .rst_n(rst_csr_n), .rst(port_in_reset));

  always_ff @(posedge clk) rst <= core_reset_sync;
  always_ff @(posedge clk_csr) rst_csr <= rst_csr_ahead;

  tmu_csr dut (.*);

  int errors = 0;
  int invalidate1_count = 0;
  int invalidate2_count = 0;

  task automatic fail(input string message);
    $display("ERROR at %0t: %s", $time, message);
    errors++;
  endtask

  // Checks on every register-clock edge: read data still under the acknowledge,
  // no acknowledge rising deep inside a core reset
  logic        ack_before = 1'b0;
  logic [31:0] data_before;
  int          core_reset_cycles = 0;

  always @(posedge clk) begin
    core_reset_cycles = rst ? core_reset_cycles + 1 : 0;
    if (invalidate1 && !rst) invalidate1_count++;
    if (invalidate2 && !rst) invalidate2_count++;
    if (rst && dut.core_ack && core_reset_cycles > 1) begin
      fail("core acknowledge high in reset");
    end
  end

  always @(posedge clk_csr) begin
    #0.05;
    if (csr_ack && ack_before && csr_rdata !== data_before) begin
      fail("csr_rdata changed while csr_ack high");
    end
    if (csr_ack && !ack_before && core_reset_cycles > 12) begin
      fail("access completed inside a core reset");
    end
    if (!csr_ack && ack_before && dut.core_ack_sync && !rst_csr) begin
      fail("csr_ack lowered before the core acknowledge");
    end
    ack_before  = csr_ack;
    data_before = csr_rdata;
  end

  // csr_ack at reset
  // The port's reset register is set at clk_csr edge 2 after rst_csr_n falls.
  // A read acknowledged at edges 0 to 2 completes, and csr_ack and csr_rdata are
  // low from edge 3.
  int          csr_fall_edges = 0;
  int          reset_acks [3] = '{0, 0, 0};
  int          held_acks = 0;
  bit          reset_read_check = 1'b0;
  logic [31:0] reset_read_value = '0;
  logic        ack_sampled = 1'b0;
  bit          ack_forbidden = 1'b0;

  always @(posedge clk_csr) begin
    if (!rst_csr_n && csr_fall_edges < 3 && csr_ack && reset_read_check) begin
      if (!ack_sampled) begin
        reset_acks[csr_fall_edges]++;
        if (csr_rdata !== reset_read_value) begin
          fail($sformatf("read acknowledged at edge %0d after rst_csr_n fell returned %h, want %h", csr_fall_edges,
                         csr_rdata, reset_read_value));
        end
      end else if (csr_fall_edges == 2) begin
        held_acks++;
      end
    end
    if (rst_csr && (rst_csr_n || csr_fall_edges >= 3) && (csr_ack || csr_rdata !== 32'd0)) begin
      fail($sformatf("csr_ack %b, csr_rdata %h in the register-port reset, clk_csr edge %0d after rst_csr_n fell",
                     csr_ack, csr_rdata, csr_fall_edges));
    end
    if (ack_forbidden && csr_ack) begin
      fail("csr_ack for a write cancelled by both resets");
    end
    ack_sampled = csr_ack;
    csr_fall_edges = rst_csr_n ? 0 : csr_fall_edges + 1;
  end

  // Performs of the watched write
  int core_fall_edges = 0;
  int watched_performs = 0;
  int late_performs = 0;
  int reset_performs [3] = '{0, 0, 0};
  bit core_reset_seen = 1'b0;
  int port_requests = 0;

  always @(posedge clk) begin
    if (!rst && dut.u_core.perform && dut.u_core.access_write && dut.u_core.access_word == 14'h00D &&
        dut.u_core.access_data == 32'hDE3D_C09D) begin
      watched_performs++;
      if (core_reset_seen) begin
        late_performs++;
      end else if (!rst_n && core_fall_edges < 3) begin
        reset_performs[core_fall_edges]++;
      end
    end
    if (rst) begin
      core_reset_seen = 1'b1;
    end
    core_fall_edges = rst_n ? 0 : core_fall_edges + 1;
  end

  // Pixel-input model: admission through a registered ready that follows
  // admit_hold, quads retiring a few cycles later
  int   admit_traffic = 0;
  logic admit_ready = 1'b0;
  logic admitted_now = 1'b0;
  int   retire_timer [$];
  int   racy_writes = 0;

  always @(posedge clk) begin
    admitted_now = 1'b0;
    if (admit_traffic != 0) begin
      if (admit_ready && quads_in_flight < 6'd32 && ($urandom % 100) < 30) begin
        admitted_now = 1'b1;
        retire_timer.push_back(2 + int'($urandom % 6));
      end
      for (int i = 0; i < retire_timer.size(); i++) begin
        retire_timer[i]--;
      end
      while (retire_timer.size() != 0 && retire_timer[0] <= 0) begin
        void'(retire_timer.pop_front());
      end
      quads_in_flight <= 6'(retire_timer.size());
    end
    admit_ready <= !admit_hold;
    if (dut.u_core.perform && dut.u_core.state_write) begin
      if (admitted_now || quads_in_flight != 6'd0) begin
        fail("state write performed while a quad enters or is in flight");
      end
      if (admit_traffic != 0) begin
        racy_writes++;
      end
    end
  end

  // Master side
  task automatic csr_edge();
    @(posedge clk_csr);
    #0.1;
  endtask

  task automatic access(input logic write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] read_value, output int completed);
    int guard = 0;
    csr_req   = 1'b1;
    csr_we    = write;
    csr_addr  = address;
    csr_wdata = data;
    completed = 0;
    while (!csr_ack && guard < 2000 && rst_csr_n) begin
      csr_edge();
      guard++;
    end
    if (!rst_csr_n) begin
      csr_req = 1'b0;
      return;
    end
    if (!csr_ack) begin
      fail("no acknowledge");
      csr_req = 1'b0;
      return;
    end
    read_value = csr_rdata;
    completed = 1;
    csr_req = 1'b0;
    guard = 0;
    while (csr_ack && guard < 100) begin
      csr_edge();
      guard++;
    end
    if (csr_ack) begin
      fail("acknowledge stuck high");
    end
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    int          completed;
    access(1'b1, address, data, unused, completed);
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] want, input string name);
    logic [31:0] got;
    int          completed;
    access(1'b0, address, 32'hFFFF_FFFF, got, completed);
    if (completed != 0 && got !== want) begin
      fail($sformatf("%s read %h, want %h", name, got, want));
    end
  endtask

  task automatic core_reset(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic wait_core_idle();
    repeat (8) @(posedge clk);
  endtask

  // Both resets over a write to MATRIX1
  // The write is raised write_at ns after rst_n falls (before it when negative),
  // or rst_n falls held_cycles clk edges after the core sees the request. The
  // master drops its request when rst_csr_n falls.
  task automatic both_resets_write(input real phase, input real write_at, input int held_cycles, input real port_at,
                                   input int quads, input bit cancelled);
    int    performs_before;
    string label;
    label = held_cycles >= 0 ? $sformatf("rst_n %0d clk edges after the request reached the core", held_cycles) :
                               $sformatf("write raised at %0.2f ns", write_at);
    label = $sformatf("%s, rst_csr_n at %0.2f ns, clk_csr phase %0.1f ns", label, port_at, phase);
    performs_before = watched_performs;
    core_reset_seen = 1'b0;
    quads_in_flight = 6'(quads);
    @(posedge clk_csr);
    #(phase);
    if (held_cycles >= 0 || write_at < 0.0) begin
      csr_req   = 1'b1;
      csr_we    = 1'b1;
      csr_addr  = 16'h034;
      csr_wdata = 32'hDE3D_C09D;
      ack_forbidden = cancelled;
      if (held_cycles >= 0) begin
        while (!dut.request_sync) begin
          @(posedge clk);
        end
        repeat (held_cycles) @(posedge clk);
        @(negedge clk);
      end else begin
        #(-write_at);
      end
    end
    if (write_at < 0.0 && dut.u_core.state != 2'd1) begin
      fail({label, ": write not pending in the core when rst_n fell"});
    end
    fork
      begin
        rst_n = 1'b0;
        #(16 * 0.889);
        rst_n = 1'b1;
      end
      begin
        if (held_cycles < 0 && write_at >= 0.0) begin
          #(write_at);
          csr_req   = 1'b1;
          csr_we    = 1'b1;
          csr_addr  = 16'h034;
          csr_wdata = 32'hDE3D_C09D;
          ack_forbidden = cancelled;
          #(port_at - write_at);
        end else begin
          #(port_at);
        end
        rst_csr_n = 1'b0;
        csr_req = 1'b0;
        if (dut.request) begin
          port_requests++;
        end
        #(8 * 4.0);
        rst_csr_n = 1'b1;
      end
      begin
        wait (rst);
        @(posedge clk);
        quads_in_flight <= 6'd0;
      end
    join
    repeat (12) csr_edge();
    ack_forbidden = 1'b0;
    if (cancelled && watched_performs != performs_before) begin
      fail({label, ": cancelled write performed"});
    end
    expect_register(16'h034, 32'h1000_0000, {label, ": MATRIX1 after both resets"});
    write_register(16'h034, 32'h0000_1000 + 32'(held_cycles + 1));
    expect_register(16'h034, 32'h0000_1000 + 32'(held_cycles + 1), "MATRIX1 written after both resets");
  endtask

  initial begin
    logic [31:0] value;
    logic [31:0] previous;
    int          completed;
    int          performed_at;
    int          hold_seen;

    repeat (10) csr_edge();
    rst_csr_n = 1'b1;
    #20;
    rst_n = 1'b1;
    repeat (6) csr_edge();

    // Reset values and the ID
    expect_register(16'h000, 32'h544D_5501, "ID");
    expect_register(16'h004, 32'h0000_0000, "STATUS");
    expect_register(16'h010, 32'h0000_0000, "BUMP_BASE");
    expect_register(16'h014, 32'h0000_0022, "BUMP_FORMAT");
    expect_register(16'h020, 32'h0000_0000, "ENV_BASE");
    expect_register(16'h024, 32'h0000_0022, "ENV_FORMAT");
    expect_register(16'h030, 32'h0000_1000, "MATRIX0");
    expect_register(16'h034, 32'h1000_0000, "MATRIX1");
    expect_register(16'h038, 32'h0000_1000, "LUMINANCE");
    expect_register(16'h03C, 32'h0000_0000, "unmapped 0x03C");
    expect_register(16'h100, 32'h0000_0000, "unmapped 0x100");
    expect_register(16'h013, 32'h0000_0000, "BUMP_BASE, low address bits ignored");

    // Writes, clamping, unused bits, invalidations
    write_register(16'h010, 32'hDEAD_BEEF);
    write_register(16'h014, 32'hFFFF_F3F1);
    write_register(16'h020, 32'h0012_3456);
    write_register(16'h024, 32'h0000_0105);
    write_register(16'h030, 32'h1234_5678);
    write_register(16'h034, 32'h9ABC_DEF0);
    write_register(16'h038, 32'h0F00_0800);
    write_register(16'h03C, 32'h1111_1111);
    write_register(16'h000, 32'h2222_2222);
    expect_register(16'h010, 32'hDEAD_BEEF, "BUMP_BASE");
    expect_register(16'h014, 32'h0000_03B2, "BUMP_FORMAT clamped");
    expect_register(16'h020, 32'h0012_3456, "ENV_BASE");
    expect_register(16'h024, 32'h0000_0125, "ENV_FORMAT clamped");
    expect_register(16'h030, 32'h1234_5678, "MATRIX0");
    expect_register(16'h034, 32'h9ABC_DEF0, "MATRIX1");
    expect_register(16'h038, 32'h0F00_0800, "LUMINANCE");
    expect_register(16'h03C, 32'h0000_0000, "unmapped after write");
    expect_register(16'h000, 32'h544D_5501, "ID after write");
    if (bump_base !== 32'hDEAD_BEEF || bump_log2w !== 4'd2 || bump_log2h !== 4'd11 ||
        bump_clamp_s !== 1'b1 || bump_clamp_t !== 1'b1 || env_log2w !== 4'd5 || env_log2h !== 4'd2 ||
        env_clamp_s !== 1'b1 || env_clamp_t !== 1'b0 || m00 !== 16'h5678 || m01 !== 16'h1234 ||
        m10 !== 16'hDEF0 || m11 !== 16'h9ABC || lum_scale !== 16'h0800 || lum_offset !== 16'h0F00) begin
      fail("state outputs");
    end
    if (invalidate1_count != 2 || invalidate2_count != 2) begin
      fail($sformatf("invalidations %0d and %0d, want 2 and 2", invalidate1_count, invalidate2_count));
    end

    // STATUS: sticky error, write 1 to clear, quads in flight
    @(negedge clk);
    sequence_error_set = 1'b1;
    @(negedge clk);
    sequence_error_set = 1'b0;
    quads_in_flight = 6'd37 - 6'd5;
    expect_register(16'h004, 32'h0000_2001, "STATUS with error and 32 quads");
    write_register(16'h004, 32'h0000_0000);
    expect_register(16'h004, 32'h0000_2001, "STATUS after writing 0");
    write_register(16'h004, 32'h0000_0001);
    expect_register(16'h004, 32'h0000_2000, "STATUS after writing 1");

    // A state write waits for the drain; reads and STATUS go ahead meanwhile
    quads_in_flight = 6'd2;
    hold_seen = 0;
    fork
      write_register(16'h030, 32'hAAAA_5555);
      begin
        repeat (200) @(posedge clk);
        hold_seen = admit_hold;
        if (m00 !== 16'h5678) fail("state write performed with quads in flight");
        @(negedge clk);
        quads_in_flight = 6'd0;
      end
    join
    if (hold_seen != 1) fail("admit_hold low while a write waits");
    if (admit_hold) fail("admit_hold high after the write");
    expect_register(16'h030, 32'hAAAA_5555, "MATRIX0 after drain");

    // DR-6: rst_csr_n at its minimum length during a waiting write, then a read
    quads_in_flight = 6'd1;
    fork
      write_register(16'h034, 32'h5555_AAAA);
      begin
        repeat (30) csr_edge();
        rst_csr_n = 1'b0;
        repeat (8) csr_edge();
        rst_csr_n = 1'b1;
      end
    join
    csr_edge();
    expect_register(16'h004, 32'h0000_0100, "STATUS read after register-port reset");
    expect_register(16'h034, 32'h9ABC_DEF0, "MATRIX1 after cancelled write");
    quads_in_flight = 6'd0;
    repeat (100) @(posedge clk);
    if (m10 !== 16'hDEF0) fail("cancelled write performed after the drain");
    expect_register(16'h034, 32'h9ABC_DEF0, "MATRIX1 after drain, write cancelled");

    // State writes in a stream of quads
    admit_traffic = 1;
    for (int i = 0; i < 60; i++) begin
      write_register(16'h030 + 16'(4 * (i % 3)), 32'(i));
      repeat (int'($urandom % 7)) csr_edge();
    end
    admit_traffic = 0;
    @(negedge clk);
    quads_in_flight = 6'd0;
    $display("%0d state writes performed between quads", racy_writes);
    expect_register(16'h038, 32'd59, "LUMINANCE after the stream");
    write_register(16'h034, 32'h9ABC_DEF0);

    // The request falls in the cycle the drain completes: cancelled
    quads_in_flight = 6'd1;
    fork
      write_register(16'h034, 32'h3333_3333);
      begin
        repeat (30) csr_edge();
        rst_csr_n = 1'b0;
        repeat (8) csr_edge();
        rst_csr_n = 1'b1;
      end
      begin
        @(posedge clk);
        while (!dut.request_sync) begin
          @(posedge clk);
        end
        while (dut.request_sync) begin
          @(posedge clk);
        end
        quads_in_flight = 6'd0;
      end
    join
    csr_edge();
    expect_register(16'h034, 32'h9ABC_DEF0, "MATRIX1 after a cancel at the drain");

    // Second-review case 3: a request held high across a core reset completes
    // only once performed after the reset
    quads_in_flight = 6'd3;
    performed_at = 0;
    fork
      write_register(16'h038, 32'h0123_4567);
      begin
        repeat (100) @(posedge clk);
        if (csr_ack) fail("acknowledge before the drain");
        core_reset(16);
        quads_in_flight = 6'd0;
      end
    join
    expect_register(16'h038, 32'h0123_4567, "LUMINANCE written after the core reset");
    expect_register(16'h030, 32'h0000_1000, "MATRIX0 restored by the core reset");

    // A read held across a core reset
    fork
      expect_register(16'h014, 32'h0000_0022, "BUMP_FORMAT read across a core reset");
      core_reset(16);
    join

    // Both resets together during a waiting write, then a read
    quads_in_flight = 6'd4;
    fork
      write_register(16'h010, 32'h7777_7777);
      begin
        repeat (20) csr_edge();
        fork
          begin
            rst_csr_n = 1'b0;
            repeat (8) csr_edge();
            rst_csr_n = 1'b1;
          end
          core_reset(16);
        join
        quads_in_flight = 6'd0;
      end
    join
    csr_edge();
    expect_register(16'h010, 32'h0000_0000, "BUMP_BASE after both resets");

    // DR-7: rst_n in each core cycle of a read, from the request reaching the core
    // to well after csr_ack has risen
    for (int offset = 0; offset < 28; offset++) begin
      write_register(16'h020, 32'hC0DE_0000 + 32'(offset));
      fork
        begin
          access(1'b0, 16'h020, 32'd0, value, completed);
          if (completed != 1) begin
            fail("read not completed");
          end else if (value !== 32'hC0DE_0000 + 32'(offset) && value !== 32'd0) begin
            fail($sformatf("offset %0d: read %h", offset, value));
          end else if ($test$plusargs("verbose")) begin
            $display("reset %0d cycles after the request: read %h", offset, value);
          end
        end
        begin
          int guard = 0;
          while (!dut.request_sync && guard < 1000) begin
            @(posedge clk);
            guard++;
          end
          repeat (offset) @(posedge clk);
          core_reset(16);
        end
      join
      wait_core_idle();
    end

    // rst_csr_n in each register-clock cycle of a write and of a read: a cut
    // write is either performed or not, and the next read completes
    expect_register(16'h020, 32'h0000_0000, "ENV_BASE after the last core reset");
    previous = 32'h0000_0000;
    for (int offset = 0; offset < 16; offset++) begin
      logic write;
      write = offset % 2 == 0;
      fork
        access(write, 16'h020, 32'hBEEF_0000 + 32'(offset), value, completed);
        begin
          repeat (offset / 2) csr_edge();
          rst_csr_n = 1'b0;
          repeat (8) csr_edge();
          rst_csr_n = 1'b1;
        end
      join
      csr_edge();
      access(1'b0, 16'h020, 32'd0, value, completed);
      if (completed != 1 || (value !== previous && !(write && value === 32'hBEEF_0000 + 32'(offset)))) begin
        fail($sformatf("after a port reset at offset %0d: read %h", offset, value));
      end else if ($test$plusargs("verbose")) begin
        $display("port reset %0d cycles into a %s: read %h", offset / 2, write ? "write" : "read", value);
      end
      previous = value;
    end

    // Port reset at a held read
    write_register(16'h010, 32'h5EED_0B0E);
    reset_read_value = 32'h5EED_0B0E;
    for (int trial = 0; trial < 24; trial++) begin
      reset_read_check = 1'b1;
      csr_req  = 1'b1;
      csr_we   = 1'b0;
      csr_addr = 16'h010;
      repeat (trial % 12) csr_edge();
      #(0.7 * (trial / 12));
      rst_csr_n = 1'b0;
      repeat (3) csr_edge();
      csr_req = 1'b0;
      repeat (6) csr_edge();
      rst_csr_n = 1'b1;
      reset_read_check = 1'b0;
      repeat (2) csr_edge();
      expect_register(16'h010, 32'h5EED_0B0E, "BUMP_BASE after a register-port reset at its acknowledge");
    end
    $display("register-port resets at a held read: acknowledges first seen at edges 0 to 2: %0d %0d %0d, held at 2: %0d",
             reset_acks[0], reset_acks[1], reset_acks[2], held_acks);
    for (int k = 0; k < 3; k++) begin
      if (reset_acks[k] == 0) fail($sformatf("no acknowledge first seen at edge %0d after rst_csr_n fell", k));
    end
    if (held_acks == 0) fail("no acknowledge held to the edge before the register-port reset");

    // Both resets over a pending write
    for (int phase = 0; phase < 4; phase++) begin
      for (int step = 0; step <= 8; step++) begin
        real port_at;
        port_at = 2.0 + 0.5 * step;
        both_resets_write(0.3 + phase, port_at - 1.5 < 3.5 ? port_at - 1.5 : 3.5, -1, port_at, 0, 1'b1);
      end
      both_resets_write(0.3 + phase, 3.5, -1, 6.1, 0, 1'b1);
      both_resets_write(0.3 + phase, -12.0, -1, 1.0 + phase * 1.5, 1, 1'b1);
    end

    $display("%0d of 44 cancelled writes requested to the core when rst_csr_n fell", port_requests);
    if (port_requests < 20) fail("too few writes reached the core before rst_csr_n fell");

    // Both resets around a performed write
    late_performs = 0;
    for (int held = 0; held < 8; held++) begin
      for (int step = 0; step < 3; step++) begin
        both_resets_write(0.3 + step, 0.0, held, 2.0 + 2.0 * step, 0, 1'b0);
      end
    end
    $display("writes performed at clk edges 0 to 2 after rst_n fell: %0d %0d %0d, after the resets: %0d",
             reset_performs[0], reset_performs[1], reset_performs[2], late_performs);
    for (int k = 0; k < 3; k++) begin
      if (reset_performs[k] == 0) fail($sformatf("no write performed at edge %0d after rst_n fell", k));
    end
    if (late_performs != 0) fail($sformatf("%0d writes performed after both resets", late_performs));

    // Traffic after everything
    write_register(16'h024, 32'h0000_0344);
    expect_register(16'h024, 32'h0000_0344, "ENV_FORMAT at the end");

    if (errors == 0) begin
      $display("PASS tb_csr");
    end else begin
      $display("FAIL tb_csr: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200000;
    $display("FAIL tb_csr: timeout");
    $finish;
  end

endmodule
