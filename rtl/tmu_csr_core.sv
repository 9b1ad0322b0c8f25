// Register file in the core domain. An access is latched in the first cycle the
// synchronized request is seen, performed, and acknowledged while the request stays
// high. A request that falls first cancels the access, and so does a register-port
// reset. State writes hold off new quads and wait for zero quads in flight. The
// read-data register has no reset and loads only on a performed read, so it holds
// still under the acknowledge, when the register port takes it into csr_rdata.
module tmu_csr_core (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        port_in_reset,

  input  logic        request_sync,
  input  logic        held_write,
  input  logic [13:0] held_word,
  input  logic [31:0] held_data,
  output logic        core_ack,
  output logic [31:0] read_data,

  input  logic [5:0]  quads_in_flight,
  input  logic        sequence_error_set,
  output logic        admit_hold,

  output logic [31:0] bump_base,
  output logic [3:0]  bump_log2w,
  output logic [3:0]  bump_log2h,
  output logic        bump_clamp_s,
  output logic        bump_clamp_t,
  output logic [31:0] env_base,
  output logic [3:0]  env_log2w,
  output logic [3:0]  env_log2h,
  output logic        env_clamp_s,
  output logic        env_clamp_t,
  output logic [15:0] m00,
  output logic [15:0] m01,
  output logic [15:0] m10,
  output logic [15:0] m11,
  output logic [15:0] lum_scale,
  output logic [15:0] lum_offset,
  output logic        invalidate1,
  output logic        invalidate2
);

  // Register words (byte address / 4)
  localparam logic [13:0] WORD_ID          = 14'h000;
  localparam logic [13:0] WORD_STATUS      = 14'h001;
  localparam logic [13:0] WORD_BUMP_BASE   = 14'h004;
  localparam logic [13:0] WORD_BUMP_FORMAT = 14'h005;
  localparam logic [13:0] WORD_ENV_BASE    = 14'h008;
  localparam logic [13:0] WORD_ENV_FORMAT  = 14'h009;
  localparam logic [13:0] WORD_MATRIX0     = 14'h00C;
  localparam logic [13:0] WORD_MATRIX1     = 14'h00D;
  localparam logic [13:0] WORD_LUMINANCE   = 14'h00E;

  localparam logic [31:0] ID_VALUE = 32'h544D_5501;

  function automatic logic [3:0] clamp_log2(input logic [3:0] value);
    if (value < 4'd2) begin
      return 4'd2;
    end else if (value > 4'd11) begin
      return 4'd11;
    end
    return value;
  endfunction

  // Root gate, opened by the synchronized request
  typedef enum logic [1:0] {
    IDLE,
    PENDING,
    DONE
  } access_state_t;

  access_state_t state;
  logic          work_ahead;
  logic          gated_clk;

  always_ff @(posedge clk) begin
    work_ahead <= rst | request_sync | (state != IDLE);
  end

  tmu_clock_gate u_gate (
    .clk       (clk),
    .enable    (work_ahead | rst),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // Latched access
  logic        access_write;
  logic [13:0] access_word;
  logic [31:0] access_data;
  logic        latch;
  logic        perform;
  logic        state_write;
  logic        held_state_write;
  logic        hold_settled;

  function automatic logic is_state_word(input logic [13:0] word);
    return word == WORD_BUMP_BASE || word == WORD_BUMP_FORMAT ||
           word == WORD_ENV_BASE  || word == WORD_ENV_FORMAT  ||
           word == WORD_MATRIX0   || word == WORD_MATRIX1     ||
           word == WORD_LUMINANCE;
  endfunction

  // rst_csr_n as sampled in clk. The register-port side withdraws its request
  // only a few clk_csr edges into its reset, and the core may leave its own reset
  // before that, so the core takes no access while that side is in reset.
  assign latch            = state == IDLE && request_sync && !core_ack && !port_in_reset;
  assign held_state_write = held_write & is_state_word(held_word);
  assign state_write      = access_write & is_state_word(access_word);

  // A state write goes ahead only after admit_hold has reached the pixel input and
  // any quad that slipped in before it shows in quads_in_flight.
  assign perform = state == PENDING && request_sync && !port_in_reset &&
                   (!state_write || (hold_settled && quads_in_flight == 6'd0));

  always_ff @(posedge gated_clk) begin
    if (latch) begin
      access_write <= held_write;
      access_word  <= held_word;
      access_data  <= held_data;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      state        <= IDLE;
      core_ack     <= 1'b0;
      admit_hold   <= 1'b0;
      hold_settled <= 1'b0;
    end else begin
      hold_settled <= admit_hold;
      case (state)
        IDLE: begin
          if (latch) begin
            state      <= PENDING;
            admit_hold <= held_state_write;
          end
        end
        PENDING: begin
          if (!request_sync || port_in_reset) begin
            state      <= IDLE;
            admit_hold <= 1'b0;
          end else if (perform) begin
            state      <= DONE;
            core_ack   <= 1'b1;
            admit_hold <= 1'b0;
          end
        end
        default: begin
          if (!request_sync) begin
            state    <= IDLE;
            core_ack <= 1'b0;
          end
        end
      endcase
    end
  end

  // Register writes
  logic write_perform;
  logic error_clear;
  logic sequence_error;

  assign write_perform = perform & access_write;
  assign error_clear   = write_perform & (access_word == WORD_STATUS) & access_data[0];

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      bump_base    <= 32'd0;
      bump_log2w   <= 4'd2;
      bump_log2h   <= 4'd2;
      bump_clamp_s <= 1'b0;
      bump_clamp_t <= 1'b0;
      env_base     <= 32'd0;
      env_log2w    <= 4'd2;
      env_log2h    <= 4'd2;
      env_clamp_s  <= 1'b0;
      env_clamp_t  <= 1'b0;
      m00          <= 16'h1000;
      m01          <= 16'h0000;
      m10          <= 16'h0000;
      m11          <= 16'h1000;
      lum_scale    <= 16'h1000;
      lum_offset   <= 16'h0000;
    end else if (write_perform) begin
      case (access_word)
        WORD_BUMP_BASE: begin
          bump_base <= access_data;
        end
        WORD_BUMP_FORMAT: begin
          bump_log2w   <= clamp_log2(access_data[3:0]);
          bump_log2h   <= clamp_log2(access_data[7:4]);
          bump_clamp_s <= access_data[8];
          bump_clamp_t <= access_data[9];
        end
        WORD_ENV_BASE: begin
          env_base <= access_data;
        end
        WORD_ENV_FORMAT: begin
          env_log2w   <= clamp_log2(access_data[3:0]);
          env_log2h   <= clamp_log2(access_data[7:4]);
          env_clamp_s <= access_data[8];
          env_clamp_t <= access_data[9];
        end
        WORD_MATRIX0: begin
          m00 <= access_data[15:0];
          m01 <= access_data[31:16];
        end
        WORD_MATRIX1: begin
          m10 <= access_data[15:0];
          m11 <= access_data[31:16];
        end
        WORD_LUMINANCE: begin
          lum_scale  <= access_data[15:0];
          lum_offset <= access_data[31:16];
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      invalidate1 <= 1'b0;
      invalidate2 <= 1'b0;
    end else begin
      invalidate1 <= write_perform & (access_word == WORD_BUMP_BASE || access_word == WORD_BUMP_FORMAT);
      invalidate2 <= write_perform & (access_word == WORD_ENV_BASE || access_word == WORD_ENV_FORMAT);
    end
  end

  // Sticky sequence error, on the ungated clock because the set pulse comes unannounced
  always_ff @(posedge clk) begin
    if (rst) begin
      sequence_error <= 1'b0;
    end else if (sequence_error_set) begin
      sequence_error <= 1'b1;
    end else if (error_clear) begin
      sequence_error <= 1'b0;
    end
  end

  // Read data, left out of the reset
  logic [31:0] read_value;

  always_comb begin
    case (access_word)
      WORD_ID:          read_value = ID_VALUE;
      WORD_STATUS:      read_value = {18'd0, quads_in_flight, 7'd0, sequence_error};
      WORD_BUMP_BASE:   read_value = bump_base;
      WORD_BUMP_FORMAT: read_value = {22'd0, bump_clamp_t, bump_clamp_s, bump_log2h, bump_log2w};
      WORD_ENV_BASE:    read_value = env_base;
      WORD_ENV_FORMAT:  read_value = {22'd0, env_clamp_t, env_clamp_s, env_log2h, env_log2w};
      WORD_MATRIX0:     read_value = {m01, m00};
      WORD_MATRIX1:     read_value = {m11, m10};
      WORD_LUMINANCE:   read_value = {lum_offset, lum_scale};
      default:          read_value = 32'd0;
    endcase
  end

  always_ff @(posedge gated_clk) begin
    if (perform && !access_write) begin
      read_data <= read_value;
    end
  end

endmodule
