// Lane tap cache, stage S4
module tqm_lane_cache
  import tqm_pkg::*;
(
  input  logic [CONTEXTS-1:0]            cclk,
  input  logic                           rst_n,

  input  logic [CONTEXTS-1:0]            enable,
  input  logic [CONTEXTS-1:0]            enable_next,

  input  logic                           s4_valid,
  input  logic [2:0]                     s4_context,
  input  logic                           s4_read,
  input  logic [2:0][31:0]               tap_data,

  // oldest tap first, each {i, q}
  output logic [3:0][31:0]               taps
);

  logic [CONTEXTS-1:0][3:0][31:0] cache;

  logic [3:0][31:0] stored;
  logic [31:0]      fresh;

  // read the context's taps and the word from its SRAM
  always_comb begin
    stored = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (s4_context == 3'(c)) begin
        stored = cache[c];
      end
    end
    case (s4_context)
      3'd1, 3'd4: fresh = tap_data[1];
      3'd2, 3'd5: fresh = tap_data[2];
      default:    fresh = tap_data[0];
    endcase
  end

  // shift a fresh tap in at the newest end
  assign taps = s4_read ? {fresh, stored[3:1]} : stored;

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_context
    logic [3:0][31:0] cache_q;
    logic hit;
    assign hit = s4_valid & s4_read & (s4_context == 3'(c)) & enable[c];

    always_ff @(posedge cclk[c] or negedge rst_n) begin
      if (!rst_n) begin
        cache_q <= '0;
      end else if (!enable_next[c]) begin
        cache_q <= '0;
      end else if (hit) begin
        cache_q <= taps;
      end
    end

    assign cache[c] = cache_q;
  end

endmodule
