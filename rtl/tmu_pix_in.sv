// Pixel input: takes beats from pix_in, numbers them and hands them to the bump
// address stage. The beat counter and expected quad ID frame each quad. A beat 0
// with a wrong ID raises a sequence error and the quad keeps the expected ID.
// A new quad is admitted only while fewer than 32 are in flight and no state write
// waits, but the last three beats of a started quad are always taken. pix_in_ready
// is a flop, so a second entry catches the beat that arrives while px stalls.
module tmu_pix_in (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_ahead,

  input  logic         pix_in_valid,
  output logic         pix_in_ready,
  input  logic [111:0] pix_in_data,

  output logic         px_valid,
  input  logic         px_ready,
  output logic [4:0]   px_quad,
  output logic [1:0]   px_pixel,
  output logic         px_covered,
  output logic [23:0]  px_bump_s,
  output logic [23:0]  px_bump_t,
  output logic [23:0]  px_env_s,
  output logic [23:0]  px_env_t,

  input  logic         admit_hold,
  input  logic         rob_quad_retired,
  output logic [5:0]   quads_in_flight,
  output logic         sequence_error_set
);

  localparam int PAYLOAD_WIDTH = 104;

  logic                     accept;
  logic                     send;
  logic [1:0]               beat;
  logic [4:0]               expected_quad;
  logic                     first_beat;
  logic [PAYLOAD_WIDTH-1:0] incoming;
  logic [PAYLOAD_WIDTH-1:0] skid_payload;
  logic                     skid_valid;
  logic                     main_load;
  logic                     main_from_skid;
  logic                     skid_load;
  logic [1:0]               occupancy;
  logic [1:0]               occupancy_next;
  logic [1:0]               beat_next;
  logic [5:0]               in_flight_next;
  logic                     admit_next;

  assign accept     = pix_in_valid & pix_in_ready;
  assign send       = px_valid & px_ready;
  assign first_beat = beat == 2'd0;

  // Beat tag and fields
  assign incoming = {expected_quad,
                     beat,
                     pix_in_data[101],
                     pix_in_data[95:72],
                     pix_in_data[71:48],
                     pix_in_data[47:24],
                     pix_in_data[23:0]};

  // Quad framing
  always_ff @(posedge clk) begin
    if (rst) begin
      beat          <= 2'd0;
      expected_quad <= 5'd0;
    end else if (accept) begin
      beat <= beat + 2'd1;
      if (beat == 2'd3) begin
        expected_quad <= expected_quad + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sequence_error_set <= 1'b0;
    end else begin
      sequence_error_set <= accept & first_beat & (pix_in_data[100:96] != expected_quad);
    end
  end

  // Quads in flight
  always_comb begin
    in_flight_next = quads_in_flight;
    if (accept && first_beat) begin
      in_flight_next = in_flight_next + 6'd1;
    end
    if (rob_quad_retired) begin
      in_flight_next = in_flight_next - 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      quads_in_flight <= 6'd0;
    end else begin
      quads_in_flight <= in_flight_next;
    end
  end

  // Two-entry buffer, the main entry drives px
  assign main_load      = (~px_valid | send) & (skid_valid | accept);
  assign main_from_skid = skid_valid;
  assign skid_load      = accept & px_valid & ~send;

  always_ff @(posedge clk) begin
    if (rst) begin
      px_valid   <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      px_valid   <= (px_valid & ~send) | skid_valid | accept;
      skid_valid <= (skid_valid & ~send) | skid_load;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_load) begin
      skid_payload <= incoming;
    end
  end

  always_ff @(posedge clk) begin
    if (main_load) begin
      if (main_from_skid) begin
        {px_quad, px_pixel, px_covered, px_env_t, px_env_s, px_bump_t, px_bump_s} <= skid_payload;
      end else begin
        {px_quad, px_pixel, px_covered, px_env_t, px_env_s, px_bump_t, px_bump_s} <= incoming;
      end
    end
  end

  // Ready for the next cycle
  assign occupancy      = {1'b0, px_valid} + {1'b0, skid_valid};
  assign occupancy_next = occupancy + {1'b0, accept} - {1'b0, send};
  assign beat_next      = accept ? beat + 2'd1 : beat;
  // The count never passes 32, so bit 5 alone marks a full window.
  assign admit_next     = ~in_flight_next[5] & ~admit_hold;

  // Cleared from the synchronizer one edge ahead of the unit reset, so that no
  // beat is taken in the first cycle of the reset.
  always_ff @(posedge clk) begin
    if (rst || rst_ahead) begin
      pix_in_ready <= 1'b0;
    end else begin
      pix_in_ready <= (occupancy_next < 2'd2) & ((beat_next != 2'd0) | admit_next);
    end
  end

endmodule
