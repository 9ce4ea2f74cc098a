// Lane tracking loops, stages S12 and S13
module tqm_lane_loops
  import tqm_pkg::*;
(
  input  logic                       gclk,
  input  logic [CONTEXTS-1:0]        cclk,
  input  logic                       rst_n,
  input  logic                       test_mode,

  input  logic [CONTEXTS-1:0]        enable,
  input  logic [CONTEXTS-1:0]        enable_next,
  input  logic [CONTEXTS-1:0][31:0]  next_freq0,
  input  logic [CONTEXTS-1:0][23:0]  next_rate0,

  // loop settings as they will read in S12
  input  logic [2:0]                 s11_context,
  input  logic [CONTEXTS-1:0][4:0]   act_next_kpp,
  input  logic [CONTEXTS-1:0][4:0]   act_next_kip,
  input  logic [CONTEXTS-1:0][4:0]   act_next_kpt,
  input  logic [CONTEXTS-1:0][4:0]   act_next_kit,
  input  logic [CONTEXTS-1:0][15:0]  act_next_aid,

  input  logic                       s12_valid,
  input  logic [CONTEXTS-1:0]        s12_select,
  input  logic                       s12_good,
  input  logic [11:0]                s12_i,
  input  logic [11:0]                s12_q,
  input  logic signed [15:0]         pred_i,
  input  logic signed [15:0]         pred_q,
  input  logic                       pred_i_positive,
  input  logic                       pred_q_positive,

  input  logic                       s13_valid,
  input  logic [2:0]                 s13_context,
  input  logic [CONTEXTS-1:0]        s13_select,
  input  logic                       s13_good,

  // context fields
  output logic [CONTEXTS-1:0][31:0]  freq,
  output logic [CONTEXTS-1:0][23:0]  rate,
  output logic [CONTEXTS-1:0][31:0]  pofs,
  output logic [CONTEXTS-1:0][31:0]  tofs,

  // timing offset written this cycle, for the position at S0
  output logic                       tofs_write,
  output logic [2:0]                 tofs_context,
  output logic [31:0]                tofs_step,
  output logic                       tofs_up,

  // S13 results: energies and the timing offset after the update
  output logic [3:0][33:0]           s13_err,
  output logic [1:0][31:0]           s13_ref,
  output logic [31:0]                s13_tofs
);

  localparam int ROWS = 18;
  localparam int DIGITS = 8;
  localparam int SQUARE_ROWS = 17;
  localparam int ENERGY_ROWS = 39;

  logic [CONTEXTS-1:0][31:0] prev_pred;
  logic [CONTEXTS-1:0]       prev_select;
  logic [CONTEXTS-1:0]       freq_select;
  logic [CONTEXTS-1:0]       pofs_select;
  logic [CONTEXTS-1:0]       tofs_unselect;

  logic [4:0]         kpp_11;
  logic [4:0]         kip_11;
  logic [4:0]         kpt_11;
  logic [4:0]         kit_11;
  logic [15:0]        aid_11;
  logic [16:0]        aid_bits;
  logic [DIGITS-1:0]  aid_neg_11;
  logic [DIGITS-1:0]  aid_one_11;
  logic [DIGITS-1:0]  aid_two_11;
  logic [DIGITS-1:0]  aid_neg;
  logic [DIGITS-1:0]  aid_one;
  logic [DIGITS-1:0]  aid_two;
  logic [4:0]         narrow_11;
  logic [4:0]         scale_11;
  logic [4:0]         narrow;
  logic [4:0]         scale;
  logic [4:0]         scale_13;
  logic signed [19:0] narrow_sum;
  logic signed [19:0] narrow_carry;
  logic [19:0]        narrow_below;
  logic               narrow_up;
  logic [20:0]        partial;
  logic [39:0]        sign_offset;
  logic [16:0]        aided_below;
  logic [4:0]         kpp;
  logic [4:0]         kip;
  logic [4:0]         kpt;
  logic [4:0]         kit;
  logic signed [15:0] aid;

  logic signed [15:0] prev_i;
  logic signed [15:0] prev_q;
  logic signed [15:0] obs_i;
  logic signed [15:0] obs_q;
  logic [ENERGY_ROWS-1:0][33:0] energy_rows;
  logic [1:0][33:0]   err_words;
  logic signed [17:0] phase_det;
  logic signed [17:0] timing_det;
  logic signed [31:0] phase_wide;
  logic signed [31:0] timing_wide;
  logic signed [31:0] pinc;
  logic signed [31:0] finc;
  logic signed [31:0] oinc;
  logic [23:0]        tinc;
  logic               pinc_up;
  logic               finc_up;
  logic               oinc_up;
  logic               tinc_up;
  logic [ROWS-1:0][39:0] rows;
  logic [2:0][39:0]   aided_rows;
  logic [39:0]        aided_late;
  logic [2:0][39:0]   aided;
  logic [1:0][23:0]   phase_level1;
  logic [1:0][23:0]   phase_level2;
  logic               falling_i;
  logic               falling_q;
  logic [3:0][17:0]   timing_sums;
  logic [1:0][23:0]   align_level1;
  logic [1:0][23:0]   align_level2;
  logic [1:0][23:0]   align_level3;
  logic [23:0]        align_sum;
  logic               timing_hold;
  logic [3:0][33:0]   ref_sum;
  logic [33:0]        ref_partial;
  logic [33:0]        ref_partial_carry;
  logic [33:0]        ref_word;
  logic [33:0]        ref_word_carry;
  logic [3:0]         ref_unused;

  logic [31:0]        pinc_13;
  logic [31:0]        finc_13;
  logic [31:0]        oinc_13;
  logic [23:0]        tinc_13;
  logic               pinc_up_13;
  logic               finc_up_13;
  logic               oinc_up_13;
  logic               tinc_up_13;
  logic [2:0][39:0]   aided_13;
  logic [23:0]        aided_high;
  logic [23:0]        aided_high_carry;
  logic [39:0]        aided_sum_13;
  logic [39:0]        aided_carry_13;
  logic               aided_low;
  logic [31:0]        old_freq;
  logic [23:0]        old_rate;
  logic [31:0]        old_pofs;
  logic [31:0]        old_tofs;
  logic [31:0]        new_freq;
  logic [23:0]        new_rate;
  logic [1:0][23:0]   rate_level1;
  logic [1:0][23:0]   rate_level2;
  logic [23:0]        rate_plain;
  logic [23:0]        rate_plus;
  logic [31:0]        new_pofs;
  logic [31:0]        new_tofs;
  logic               commit_12;
  logic               commit;

  // pick the bit that rounding half up adds after a shift by n
  function automatic logic round_bit(input logic [31:0] value, input logic [4:0] n);
    logic [4:0] below;
    below = n - 5'd1;
    return (n != 5'd0) & value[below];
  endfunction

  // reduce the product rows to three words with 3:2 compressors
  function automatic logic [2:0][39:0] compress(input logic [ROWS-1:0][39:0] terms);
    logic [ROWS-1:0][39:0] level;
    logic [ROWS-1:0][39:0] next;
    int count;
    level = terms;
    count = ROWS;
    for (int step = 0; step < 5; step++) begin
      next = '0;
      for (int g = 0; g < ROWS / 3; g++) begin
        if (g < count / 3) begin
          next[2*g]   = level[3*g] ^ level[3*g+1] ^ level[3*g+2];
          next[2*g+1] = ((level[3*g] & level[3*g+1]) | (level[3*g] & level[3*g+2])
                        | (level[3*g+1] & level[3*g+2])) << 1;
        end
      end
      for (int r = 0; r < 2; r++) begin
        if (r < count % 3) begin
          next[2*(count/3) + r] = level[3*(count/3) + r];
        end
      end
      count = 2 * (count / 3) + count % 3;
      level = next;
    end
    return {level[2], level[1], level[0]};
  endfunction

  // form the rows of x * x from the magnitude bits y of a signed x.
  // A negative x is squared as (~x + 1)^2 = y^2 + 2y + 1, with y = ~x, and the
  // rows of y^2 fold each cross product y[i]*y[j] into one row at 2^(i+j+1).
  function automatic logic [16:0][33:0] square_rows(input logic [15:0] y, input logic negative);
    logic [16:0][33:0] r;
    for (int i = 0; i < 16; i++) begin
      r[i] = y[i] ? ((34'(y >> (i + 1)) << (2 * i + 2)) | (34'd1 << (2 * i))) : '0;
    end
    r[16] = negative ? 34'({y, 1'b1}) : '0;
    return r;
  endfunction

  // reduce the rows of one square to a sum and a carry word
  function automatic logic [1:0][33:0] compress_square(input logic [SQUARE_ROWS-1:0][33:0] terms);
    logic [SQUARE_ROWS-1:0][33:0] level;
    logic [SQUARE_ROWS-1:0][33:0] next;
    int count;
    level = terms;
    count = SQUARE_ROWS;
    for (int step = 0; step < 6; step++) begin
      next = '0;
      for (int g = 0; g < SQUARE_ROWS / 3; g++) begin
        if (g < count / 3) begin
          next[2*g]   = level[3*g] ^ level[3*g+1] ^ level[3*g+2];
          next[2*g+1] = ((level[3*g] & level[3*g+1]) | (level[3*g] & level[3*g+2])
                        | (level[3*g+1] & level[3*g+2])) << 1;
        end
      end
      for (int r = 0; r < 2; r++) begin
        if (r < count % 3) begin
          next[2*(count/3) + r] = level[3*(count/3) + r];
        end
      end
      count = 2 * (count / 3) + count % 3;
      level = next;
    end
    return {level[1], level[0]};
  endfunction

  // form the rows of 256*s*s - 32*s*p, which with p*p give the square of the
  // error 16*s - p with no subtraction ahead of the rows. The cross rows take
  // radix-4 digits of -s from the sample alone, so the prediction passes one
  // select, and each holds its partial product with the sign bit inverted,
  // which adds 2^(21+2j) to row j.
  function automatic logic [18:0][33:0] energy_terms(input logic [11:0] sample,
                                                     input logic signed [15:0] pred);
    logic [18:0][33:0] r;
    logic [12:0] bits;
    logic [2:0]  digit;
    logic [16:0] multiple;
    logic [10:0] magnitude;
    logic        one;
    logic        two;
    logic        negative;
    r    = '0;
    bits = {sample, 1'b0};
    for (int j = 0; j < 6; j++) begin
      digit    = bits[2*j +: 3];
      one      = digit[1] ^ digit[0];
      two      = (digit == 3'b011) | (digit == 3'b100);
      negative = ~digit[2];
      multiple = ({17{one}} & 17'(pred)) | ({17{two}} & (17'(pred) << 1));
      multiple = multiple ^ {17{negative}};
      r[j]     = 34'({~multiple[16], multiple[15:0]}) << (2 * j + 5);
      r[6][2 * j + 5] = negative;
    end

    // square the sample as in square_rows, eight places up
    magnitude = sample[10:0] ^ {11{sample[11]}};
    for (int i = 0; i < 11; i++) begin
      r[7 + i] = magnitude[i] ? ((34'(magnitude >> (i + 1)) << (2 * i + 10)) | (34'd1 << (2 * i + 8))) : '0;
    end
    r[18] = sample[11] ? (34'({magnitude, 1'b1}) << 8) : '0;
    return r;
  endfunction

  // 2^33 less the offsets of the twelve cross rows
  function automatic logic [33:0] energy_offset();
    logic [33:0] offset;
    offset = 34'd1 << 33;
    for (int j = 0; j < 6; j++) begin
      offset = offset - (34'd2 << (2 * j + 21));
    end
    return offset;
  endfunction

  // reduce the energy rows to a sum and a carry word
  function automatic logic [1:0][33:0] compress_energy(input logic [ENERGY_ROWS-1:0][33:0] terms);
    logic [ENERGY_ROWS-1:0][33:0] level;
    logic [ENERGY_ROWS-1:0][33:0] next;
    int count;
    level = terms;
    count = ENERGY_ROWS;
    for (int step = 0; step < 8; step++) begin
      next = '0;
      for (int g = 0; g < ENERGY_ROWS / 3; g++) begin
        if (g < count / 3) begin
          next[2*g]   = level[3*g] ^ level[3*g+1] ^ level[3*g+2];
          next[2*g+1] = ((level[3*g] & level[3*g+1]) | (level[3*g] & level[3*g+2])
                        | (level[3*g+1] & level[3*g+2])) << 1;
        end
      end
      for (int r = 0; r < 2; r++) begin
        if (r < count % 3) begin
          next[2*(count/3) + r] = level[3*(count/3) + r];
        end
      end
      count = 2 * (count / 3) + count % 3;
      level = next;
    end
    return {level[1], level[0]};
  endfunction

  // add three words with one row of full adders, a unit bit in the free low carry
  function automatic logic [1:0][17:0] add3(input logic [17:0] a, input logic [17:0] b,
                                            input logic [17:0] c, input logic unit);
    logic [17:0] carry;
    carry    = ((a & b) | (a & c) | (b & c)) << 1;
    carry[0] = unit;
    return {carry, a ^ b ^ c};
  endfunction

  // add three 24-bit words with one row of full adders, a unit bit in the
  // free low carry
  function automatic logic [1:0][23:0] add3_24(input logic [23:0] a, input logic [23:0] b,
                                               input logic [23:0] c, input logic unit);
    logic [23:0] carry;
    carry    = ((a & b) | (a & c) | (b & c)) << 1;
    carry[0] = unit;
    return {carry, a ^ b ^ c};
  endfunction

  // S11: read the loop settings, so S12 carries no context mux
  always_comb begin
    kpp_11 = '0;
    kip_11 = '0;
    kpt_11 = '0;
    kit_11 = '0;
    aid_11 = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (s11_context == 3'(c)) begin
        kpp_11 = act_next_kpp[c];
        kip_11 = act_next_kip[c];
        kpt_11 = act_next_kpt[c];
        kit_11 = act_next_kit[c];
        aid_11 = act_next_aid[c];
      end
    end
  end

  // S11: recode aid into radix-4 digits, and split the shift by kip into a
  // right shift of the detector (kip above 12) and a left shift of the
  // product (kip below 12), taken at S13 as a right shift by 16 less
  assign aid_bits = {aid_11, 1'b0};

  for (genvar j = 0; j < DIGITS; j++) begin : g_digit
    assign aid_neg_11[j] = aid_bits[2*j+2];
    assign aid_one_11[j] = aid_bits[2*j+1] ^ aid_bits[2*j];
    assign aid_two_11[j] = (aid_bits[2*j+2] & ~aid_bits[2*j+1] & ~aid_bits[2*j])
                         | (~aid_bits[2*j+2] & aid_bits[2*j+1] & aid_bits[2*j]);
  end

  assign narrow_11 = (kip_11 > 5'd12) ? kip_11 - 5'd12 : 5'd0;
  assign scale_11  = (kip_11 < 5'd12) ? kip_11 + 5'd4 : 5'd16;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      kpp     <= '0;
      kip     <= '0;
      kpt     <= '0;
      kit     <= '0;
      aid     <= '0;
      aid_neg <= '0;
      aid_one <= '0;
      aid_two <= '0;
      narrow  <= '0;
      scale   <= '0;
      prev_select <= '0;
    end else begin
      kpp     <= kpp_11;
      kip     <= kip_11;
      kpt     <= kpt_11;
      kit     <= kit_11;
      aid     <= aid_11;
      aid_neg <= aid_neg_11;
      aid_one <= aid_one_11;
      aid_two <= aid_two_11;
      narrow  <= narrow_11;
      scale   <= scale_11;
      prev_select <= CONTEXTS'(1) << s11_context;
    end
  end

  // S12: read the previous prediction through a decode of its own
  always_comb begin
    prev_i = '0;
    prev_q = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      prev_i |= {16{prev_select[c]}} & prev_pred[c][31:16];
      prev_q |= {16{prev_select[c]}} & prev_pred[c][15:0];
    end
  end

  // S12: scale the observed sample
  assign obs_i = {s12_i, 4'd0};
  assign obs_q = {s12_q, 4'd0};

  // S12: detect phase and timing
  // The phase detector is sI*(obsQ - predQ) - sQ*(obsI - predI). Its four
  // terms each take their sign by inversion, and the four unit bits that the
  // inversions owe always sum to 2, so it needs one carry chain and no
  // resolved error. The signs come from their own flops in the gain stage,
  // which keeps these 72 loads off the prediction's sign bits. The terms
  // enter with their signs extended to 24 bits, so that each of the two
  // words reads as a signed number below 2^19 and the two sum to the
  // detector exactly, which the aided product below relies on.
  assign phase_level1 = add3_24(24'(obs_q) ^ {24{~pred_i_positive}}, 24'(pred_q) ^ {24{pred_i_positive}},
                                24'(obs_i) ^ {24{pred_q_positive}}, 1'b1);
  assign phase_level2 = add3_24(phase_level1[0], phase_level1[1], 24'(pred_i) ^ {24{~pred_q_positive}}, 1'b1);
  assign phase_det    = phase_level2[0][17:0] + phase_level2[1][17:0];

  // The timing detector takes its signs from the prediction's steps and is
  // formed the same way, from four inverted terms and a constant 2. Its sum
  // is formed for all four pairs of signs while the steps are compared, and
  // the comparison only selects, since the compare and its fan-out to every
  // term took 3 ns ahead of the adders.
  for (genvar pair = 0; pair < 4; pair++) begin : g_timing
    localparam logic DOWN_I = (pair & 2) != 0;
    localparam logic DOWN_Q = (pair & 1) != 0;
    logic [1:0][17:0] level1;
    logic [1:0][17:0] level2;
    assign level1 = add3(18'(obs_i) ^ {18{DOWN_I}}, 18'(pred_i) ^ {18{~DOWN_I}},
                         18'(obs_q) ^ {18{DOWN_Q}}, 1'b1);
    assign level2 = add3(level1[0], level1[1], 18'(pred_q) ^ {18{~DOWN_Q}}, 1'b1);
    assign timing_sums[pair] = level2[0] + level2[1];
  end

  assign falling_i  = pred_i < prev_i;
  assign falling_q  = pred_q < prev_q;
  assign timing_det = timing_hold ? '0 : timing_sums[{falling_i, falling_q}];

  // S12: hold the timing detector while the phase error is past about 120
  // degrees, where its output turns over and would pull the timing the wrong
  // way during phase pull-in. The test is 2*(sI*obsI + sQ*obsQ) + sI*predI +
  // sQ*predQ < 0. Each sign is taken by inversion, the unit bits that the
  // inversions owe join as carry-ins and one short constant, and the sum
  // stays within 20 bits, so bit 19 is its sign.
  assign align_level1 = add3_24((24'(obs_i) ^ {24{~pred_i_positive}}) << 1, (24'(obs_q) ^ {24{~pred_q_positive}}) << 1,
                                24'(pred_i) ^ {24{~pred_i_positive}}, ~pred_i_positive);
  assign align_level2 = add3_24(align_level1[0], align_level1[1], 24'(pred_q) ^ {24{~pred_q_positive}},
                                ~pred_q_positive);
  assign align_level3 = add3_24(align_level2[0], align_level2[1],
                                24'({~pred_i_positive & ~pred_q_positive, ~pred_i_positive ^ ~pred_q_positive, 1'b0}),
                                1'b0);
  assign align_sum    = align_level3[0] + align_level3[1];
  assign timing_hold  = align_sum[19];

  // S12: truncate the increments; S13 adds each rounding bit as a carry
  assign phase_wide  = 32'(phase_det) <<< 12;
  assign timing_wide = 32'(timing_det) <<< 12;
  assign pinc        = phase_wide >>> kpp;
  assign finc        = phase_wide >>> kip;
  assign oinc        = timing_wide >>> kpt;
  assign tinc        = 24'(timing_wide >>> kit);
  assign pinc_up     = round_bit(phase_wide, kpp);
  assign finc_up     = round_bit(phase_wide, kip);
  assign oinc_up     = round_bit(timing_wide, kpt);
  assign tinc_up     = round_bit(timing_wide, kit);

  // S12: form the rows of ((phase_det >>> narrow) + finc_up) * aid modulo
  // 2^40, which is finc * aid before the left shift, with the rounding bit
  // included. Each word of the detector is shifted and multiplied alone, so
  // the product waits for no carry chain. The carry out of the bits that the
  // shift drops and the rounding bit come last, and join as one row of 0, 1
  // or 2 times aid after the tree. Each radix-4 row holds its partial product
  // with the sign bit inverted, and a constant row takes back the 2^20 that
  // each inversion adds. The rows leave as three words, and S13 finishes the
  // sum inside the rate update, which keeps the product short in S12.
  assign narrow_sum   = $signed(phase_level2[0][19:0]) >>> narrow;
  assign narrow_carry = $signed(phase_level2[1][19:0]) >>> narrow;
  assign narrow_below = {1'b0, phase_level2[0][18:0] & 19'((20'd1 << narrow) - 20'd1)}
                      + {1'b0, phase_level2[1][18:0] & 19'((20'd1 << narrow) - 20'd1)};
  assign narrow_up    = narrow_below[narrow];

  always_comb begin
    rows        = '0;
    sign_offset = '0;
    for (int j = 0; j < DIGITS; j++) begin
      partial = ({21{aid_one[j]}} & 21'(narrow_sum)) | ({21{aid_two[j]}} & (21'(narrow_sum) << 1));
      partial = partial ^ {21{aid_neg[j]}};
      rows[j] = 40'({~partial[20], partial[19:0]}) << (2 * j);
      partial = ({21{aid_one[j]}} & 21'(narrow_carry)) | ({21{aid_two[j]}} & (21'(narrow_carry) << 1));
      partial = partial ^ {21{aid_neg[j]}};
      rows[DIGITS + j] = 40'({~partial[20], partial[19:0]}) << (2 * j);
      rows[2 * DIGITS][2 * j + 1] = aid_neg[j];
      sign_offset = sign_offset - (40'(1) << (2 * j + 21));
    end
    rows[2 * DIGITS + 1] = sign_offset;
  end

  assign aided_rows = compress(rows);
  assign aided_late = (finc_up | narrow_up) ? (40'(aid) << (finc_up & narrow_up)) : '0;
  assign aided[0]   = aided_rows[0] ^ aided_rows[1] ^ aided_late;
  assign aided[1]   = ((aided_rows[0] & aided_rows[1]) | (aided_rows[0] & aided_late)
                      | (aided_rows[1] & aided_late)) << 1;
  assign aided[2]   = aided_rows[2];

  // S12: square the prediction, and form the error energy less the
  // reference energy plus 2^33 from one tree, which S13 completes with the
  // reference pair. Every row is non-negative, each square of the prediction
  // is at most 2^30 and the energy rows sum to below 2^34, so no pair wraps.
  // The reference pair sums to at most 2^31, so 32 bits of each word hold it.
  // Words 2 and 3 of s13_err carry an inverted copy of the reference pair,
  // which keeps the error sum at S13 apart from the reference sum; the
  // inversion stops synthesis from merging the copy into s13_ref.
  assign ref_sum = {compress_square(square_rows({1'b0, pred_i[14:0] ^ {15{pred_i[15]}}}, pred_i[15])),
                    compress_square(square_rows({1'b0, pred_q[14:0] ^ {15{pred_q[15]}}}, pred_q[15]))};

  assign energy_rows = {energy_offset(), energy_terms(s12_q, pred_q), energy_terms(s12_i, pred_i)};
  assign err_words   = compress_energy(energy_rows);

  assign ref_partial       = ref_sum[0] ^ ref_sum[1] ^ ref_sum[2];
  assign ref_partial_carry = ((ref_sum[0] & ref_sum[1]) | (ref_sum[0] & ref_sum[2]) | (ref_sum[1] & ref_sum[2])) << 1;
  assign ref_word          = ref_partial ^ ref_partial_carry ^ ref_sum[3];
  assign ref_word_carry    = ((ref_partial & ref_partial_carry) | (ref_partial & ref_sum[3])
                             | (ref_partial_carry & ref_sum[3])) << 1;
  assign ref_unused        = {ref_word_carry[33:32], ref_word[33:32]};

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      pinc_13        <= '0;
      finc_13        <= '0;
      oinc_13        <= '0;
      tinc_13        <= '0;
      pinc_up_13     <= 1'b0;
      finc_up_13     <= 1'b0;
      oinc_up_13     <= 1'b0;
      tinc_up_13     <= 1'b0;
      aided_13       <= '0;
      scale_13       <= '0;
      s13_err        <= '0;
      s13_ref        <= '0;
    end else begin
      pinc_13        <= pinc;
      finc_13        <= finc;
      oinc_13        <= oinc;
      tinc_13        <= tinc;
      pinc_up_13     <= pinc_up;
      finc_up_13     <= finc_up;
      oinc_up_13     <= oinc_up;
      tinc_up_13     <= tinc_up;
      aided_13       <= aided;
      scale_13       <= scale;
      s13_err        <= {2'd0, ~ref_word_carry[31:0], 2'd0, ~ref_word[31:0], err_words};
      s13_ref        <= {ref_word_carry[31:0], ref_word[31:0]};
    end
  end

  // S12: decide the S13 timing offset write a stage early. The enable that
  // S13 sees is the one that S12 sees as the next enable, and registering
  // the decision keeps the context decode out of the S0 position path.
  always_comb begin
    commit_12 = 1'b0;
    for (int c = 0; c < CONTEXTS; c++) begin
      commit_12 |= s12_valid & s12_good & s12_select[c] & enable_next[c];
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      commit <= 1'b0;
    end else begin
      commit <= commit_12;
    end
  end

  // S12: decode the S13 context once more for each of three loop fields.
  // Each copy drives 32 bits instead of the shared select's 200 or so, whose
  // buffer tree took 2.2 ns after placement. The copies differ in polarity
  // or in the valid bit so that synthesis does not merge them again. A
  // field read without a valid sample goes nowhere.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      freq_select   <= '0;
      pofs_select   <= '0;
      tofs_unselect <= '0;
    end else begin
      freq_select   <= s12_select;
      pofs_select   <= s12_select & {CONTEXTS{s12_valid}};
      tofs_unselect <= ~(s12_select & {CONTEXTS{s12_valid}});
    end
  end

  // S13: read the loop fields through the decoded context
  always_comb begin
    old_freq = '0;
    old_rate = '0;
    old_pofs = '0;
    old_tofs = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      old_freq |= {32{freq_select[c]}} & freq[c];
      old_rate |= {24{s13_select[c]}} & rate[c];
      old_pofs |= {32{pofs_select[c]}} & pofs[c];
      old_tofs |= {32{~tofs_unselect[c]}} & tofs[c];
    end
  end

  // S13: add (finc * aid) >>> 16 to rate. That is the narrowed product
  // shifted right by scale (4 to 16); each word shifts alone, and the carry
  // out of their low bits joins the sum. The words wrap at 2^40, which
  // leaves the 24 bits above the shift exact.
  assign aided_sum_13   = aided_13[0] ^ aided_13[1] ^ aided_13[2];
  assign aided_carry_13 = ((aided_13[0] & aided_13[1]) | (aided_13[0] & aided_13[2])
                          | (aided_13[1] & aided_13[2])) << 1;
  assign aided_below    = {1'b0, aided_sum_13[15:0] & 16'((17'd1 << scale_13) - 17'd1)}
                        + {1'b0, aided_carry_13[15:0] & 16'((17'd1 << scale_13) - 17'd1)};
  assign aided_low      = aided_below[scale_13];
  assign aided_high     = 24'(aided_sum_13 >> scale_13);
  assign aided_high_carry = 24'(aided_carry_13 >> scale_13);
  assign new_freq  = old_freq + finc_13 + 32'(finc_up_13);
  assign new_pofs  = old_pofs + pinc_13 + 32'(pinc_up_13);
  assign new_tofs  = old_tofs + oinc_13 + 32'(oinc_up_13);

  // S13: sum the rate's other terms for both values of the low carry, and
  // let the carry select, since it comes last, from a sum of its own
  assign rate_level1 = add3_24(old_rate, tinc_13, aided_high, tinc_up_13);
  assign rate_level2 = add3_24(rate_level1[0], rate_level1[1], aided_high_carry, 1'b0);
  assign rate_plain  = rate_level2[0] + rate_level2[1];
  assign rate_plus   = rate_level2[0] + {rate_level2[1][23:1], 1'b1};
  assign new_rate    = aided_low ? rate_plus : rate_plain;

  assign s13_tofs = s13_good ? new_tofs : old_tofs;

  assign tofs_write   = commit;
  assign tofs_context = s13_context;
  assign tofs_step    = oinc_13;
  assign tofs_up      = oinc_up_13;

  // S12 and S13: write the fields of the sample's context
  for (genvar c = 0; c < CONTEXTS; c++) begin : g_context
    logic [31:0]  prev_pred_q;
    logic [31:0]  freq_q;
    logic [23:0]  rate_q;
    logic [31:0]  pofs_q;
    logic [31:0]  tofs_q;
    logic hit_12;
    logic hit_13;
    logic clear;
    logic pred_clk;
    logic state_clk;
    assign hit_12 = s12_valid & s12_good & s12_select[c] & enable[c];
    assign hit_13 = s13_valid & s13_good & s13_select[c] & enable[c];
    assign clear  = ~enable_next[c];

    // clock each group only when it loads
    tqm_clock_gate u_pred_gate (
      .clk         (cclk[c]),
      .enable      (hit_12 | clear),
      .test_enable (test_mode),
      .gclk        (pred_clk)
    );

    tqm_clock_gate u_state_gate (
      .clk         (cclk[c]),
      .enable      (hit_13 | clear),
      .test_enable (test_mode),
      .gclk        (state_clk)
    );

    always_ff @(posedge pred_clk or negedge rst_n) begin
      if (!rst_n) begin
        prev_pred_q <= '0;
      end else begin
        prev_pred_q <= clear ? '0 : {pred_i, pred_q};
      end
    end

    always_ff @(posedge state_clk or negedge rst_n) begin
      if (!rst_n) begin
        freq_q <= '0;
        rate_q <= '0;
        pofs_q <= '0;
        tofs_q <= '0;
      end else if (clear) begin
        freq_q <= next_freq0[c];
        rate_q <= next_rate0[c];
        pofs_q <= '0;
        tofs_q <= '0;
      end else begin
        freq_q <= new_freq;
        rate_q <= new_rate;
        pofs_q <= new_pofs;
        tofs_q <= new_tofs;
      end
    end

    assign prev_pred[c] = prev_pred_q;
    assign freq[c] = freq_q;
    assign rate[c] = rate_q;
    assign pofs[c] = pofs_q;
    assign tofs[c] = tofs_q;
  end

endmodule
