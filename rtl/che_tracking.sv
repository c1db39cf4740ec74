// Tracking unit. Pass 1 forms the segment's phasor against the combined CIR,
// the CORDIC takes its angle and size, the loop steps the phase, and the same
// CORDIC turns that phase into cosine and sine. Pass 2 adds the rotated
// segment into the other copy of the combined CIR and stores the segment.
// Both passes and the integrity pass share one read pipeline, in which an
// issue counter walks the tap pairs and a tag follows each pair through the
// SRAM latency and the multipliers.
module che_tracking #(
  parameter int LAGS = 64
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        packet_start,
  input  logic [3:0]  k1,
  input  logic [3:0]  k2,
  input  logic [15:0] threshold1,
  input  logic [15:0] threshold2,
  input  logic [15:0] threshold3,
  input  logic        segment_start,
  input  logic [5:0]  segment,
  input  logic        segment_last,
  input  logic        slot,
  input  logic        abort,
  output logic        segment_done,
  output logic [7:0]  latency,
  output logic        busy,
  input  logic        integrity_start,
  input  logic [6:0]  integrity_segments,
  output logic        integrity_done,
  output logic [6:0]  integrity_checked,
  output logic [4:0]  dump_pair,
  input  logic [47:0] dump_data,
  output logic        combined_read,
  output logic [7:0]  combined_read_addr,
  input  logic [31:0] combined_read_data0,
  input  logic [31:0] combined_read_data1,
  output logic [1:0]  combined_write,
  output logic [7:0]  combined_write_addr,
  output logic [31:0] combined_write_data0,
  output logic [31:0] combined_write_data1,
  output logic [3:0]  segment_enable,
  output logic        segment_write,
  output logic [8:0]  segment_addr,
  output logic [63:0] segment_write_data,
  input  logic [63:0] segment_read_data0,
  input  logic [63:0] segment_read_data1,
  input  logic [63:0] segment_read_data2,
  input  logic [63:0] segment_read_data3
);

  localparam int PAIRS = LAGS / 2;
  localparam logic [4:0] LAST_PAIR = 5'(PAIRS - 1);

  // 511 * 64 / 1.6468, so that the rotation ends with cosine and sine at
  // 511 times 64 before rounding
  localparam logic [17:0] ROTATION_START = 18'd19860;

  typedef enum logic [1:0] {
    PASS1,
    PASS2,
    INTEGRITY
  } pass_t;

  typedef enum logic [2:0] {
    POST_IDLE,
    POST_COUNT,
    POST_SHIFT,
    POST_VECTOR,
    POST_KEY,
    POST_LOOP,
    POST_ROTATE,
    POST_ROUND
  } post_t;

  // Segment under update
  logic [5:0] segment_index;
  logic       segment_final;
  logic       segment_slot;
  logic       segment_first;
  logic       tracking_busy;
  logic [7:0] cycle_count;
  logic [5:0] start_segment;

  assign segment_first = segment_index == 6'd0;
  assign start_segment = segment_start ? segment : segment_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      segment_index <= 6'd0;
      segment_final <= 1'b0;
      segment_slot  <= 1'b0;
    end else if (segment_start) begin
      segment_index <= segment;
      segment_final <= segment_last;
      segment_slot  <= slot;
    end
  end

  // Integrity sequencer
  logic        check_busy;
  logic        check_read_start;
  logic [5:0]  check_segment;
  logic        check_slot;
  logic        check_rho_valid;
  logic [15:0] check_rho;
  logic        check_result_valid;
  logic        check_write_valid;
  logic [7:0]  check_write_addr;
  logic [31:0] check_write_data;
  logic [15:0] phasor_key;
  logic [15:0] phasor_angle;

  che_integrity u_integrity (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .integrity_start    (integrity_start),
    .integrity_segments (integrity_segments),
    .slot               (slot),
    .abort              (abort),
    .busy               (check_busy),
    .read_start         (check_read_start),
    .segment            (check_segment),
    .result_slot        (check_slot),
    .rho_valid          (check_rho_valid),
    .stored_rho         (check_rho),
    .result_valid       (check_result_valid),
    .result_key         (phasor_key),
    .result_angle       (phasor_angle),
    .write_valid        (check_write_valid),
    .write_addr         (check_write_addr),
    .write_data         (check_write_data),
    .integrity_done     (integrity_done),
    .integrity_checked  (integrity_checked)
  );

  assign busy = tracking_busy | check_busy;

  // Post-processing state, declared here for the pass 2 start
  post_t      post_state;
  logic [3:0] post_step;
  logic       post_integrity;

  // Issue counter, one tap pair a cycle
  logic       issue_valid;
  pass_t      issue_pass;
  logic [4:0] issue_pair;
  logic       issue_valid_next;
  pass_t      issue_pass_next;
  logic [4:0] issue_pair_next;
  logic       start_pass2;

  assign start_pass2 = post_state == POST_ROTATE && post_step == 4'd14 && !post_integrity;

  always_comb begin
    issue_valid_next = issue_valid && issue_pair != LAST_PAIR;
    issue_pass_next  = issue_pass;
    issue_pair_next  = issue_pair + 5'd1;
    if (segment_start) begin
      issue_valid_next = 1'b1;
      issue_pass_next  = PASS1;
      issue_pair_next  = 5'd0;
    end else if (start_pass2) begin
      issue_valid_next = 1'b1;
      issue_pass_next  = PASS2;
      issue_pair_next  = 5'd0;
    end else if (check_read_start) begin
      issue_valid_next = 1'b1;
      issue_pass_next  = INTEGRITY;
      issue_pair_next  = 5'd0;
    end
    if (abort) begin
      issue_valid_next = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_pass  <= PASS1;
      issue_pair  <= 5'd0;
    end else begin
      issue_valid <= issue_valid_next;
      issue_pass  <= issue_pass_next;
      issue_pair  <= issue_pair_next;
    end
  end

  // Tags, stage k holds the pair issued k cycles ago. Operands arrive at
  // stage 2, the products are combined at stage 3, and stage 4 accumulates
  // or rounds.
  logic [4:1]       tag_valid;
  pass_t            tag_pass [4:1];
  logic [4:1][4:0]  tag_pair;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= '0;
      tag_pair  <= '0;
      for (int k = 1; k <= 4; k++) begin
        tag_pass[k] <= PASS1;
      end
    end else begin
      tag_valid   <= abort ? 4'b0 : {tag_valid[3:1], issue_valid};
      tag_pair    <= {tag_pair[3:1], issue_pair};
      tag_pass[1] <= issue_pass;
      for (int k = 2; k <= 4; k++) begin
        tag_pass[k] <= tag_pass[k-1];
      end
    end
  end

  // Operand select
  logic [63:0] segment_read_data;
  logic [47:0] taps;
  logic [31:0] weights0;
  logic [31:0] weights1;
  logic [9:0]  cosine;
  logic [9:0]  sine;

  always_comb begin
    case (check_segment[5:4])
      2'd0:    segment_read_data = segment_read_data0;
      2'd1:    segment_read_data = segment_read_data1;
      2'd2:    segment_read_data = segment_read_data2;
      default: segment_read_data = segment_read_data3;
    endcase
  end

  always_comb begin
    taps     = tag_pass[2] == INTEGRITY ? segment_read_data[47:0] : dump_data;
    weights0 = combined_read_data0;
    weights1 = combined_read_data1;
    if (tag_pass[2] == PASS2) begin
      weights0 = {{6{sine[9]}}, sine, {6{cosine[9]}}, cosine};
      weights1 = weights0;
    end else if (tag_pass[2] == PASS1 && segment_first) begin
      weights0 = 32'b0;
      weights1 = 32'b0;
    end
  end

  assign check_rho_valid = tag_valid[2] && tag_pass[2] == INTEGRITY && tag_pair[2] == 5'd3;
  assign check_rho       = segment_read_data[63:48];

  // Multipliers, four per tap: Xi*Wi, Xq*Wq, Xq*Wi and -Xi*Wq
  logic [7:0][28:0] product_sum;
  logic [7:0][28:0] product_carry;

  for (genvar t = 0; t < 2; t++) begin : g_tap
    logic [11:0] x_i;
    logic [11:0] x_q;
    logic [15:0] w_i;
    logic [15:0] w_q;

    assign x_i = taps[24*t +: 12];
    assign x_q = taps[24*t+12 +: 12];
    assign w_i = t == 0 ? weights0[15:0] : weights1[15:0];
    assign w_q = t == 0 ? weights0[31:16] : weights1[31:16];

    che_multiplier u_ii (
      .clk           (clk),
      .scan_en       (scan_en),
      .enable        (tag_valid[2]),
      .multiplier    (x_i),
      .multiplicand  (w_i),
      .negate        (1'b0),
      .product_sum   (product_sum[4*t]),
      .product_carry (product_carry[4*t])
    );

    che_multiplier u_qq (
      .clk           (clk),
      .scan_en       (scan_en),
      .enable        (tag_valid[2]),
      .multiplier    (x_q),
      .multiplicand  (w_q),
      .negate        (1'b0),
      .product_sum   (product_sum[4*t+1]),
      .product_carry (product_carry[4*t+1])
    );

    che_multiplier u_qi (
      .clk           (clk),
      .scan_en       (scan_en),
      .enable        (tag_valid[2]),
      .multiplier    (x_q),
      .multiplicand  (w_i),
      .negate        (1'b0),
      .product_sum   (product_sum[4*t+2]),
      .product_carry (product_carry[4*t+2])
    );

    che_multiplier u_iq (
      .clk           (clk),
      .scan_en       (scan_en),
      .enable        (tag_valid[2]),
      .multiplier    (x_i),
      .multiplicand  (w_q),
      .negate        (1'b1),
      .product_sum   (product_sum[4*t+3]),
      .product_carry (product_carry[4*t+3])
    );
  end

  // Product pairs, real and imaginary part of each tap
  logic [3:0][28:0] pair_sum;
  logic [3:0][28:0] pair_total;
  logic             pair_clk;

  for (genvar p = 0; p < 4; p++) begin : g_pair
    logic [28:0] sum_a;
    logic [28:0] carry_a;
    logic [28:0] sum_b;
    logic [28:0] carry_b;

    che_compressor #(.WIDTH(29)) u_first (
      .a     (product_sum[2*p]),
      .b     (product_carry[2*p]),
      .c     (product_sum[2*p+1]),
      .sum   (sum_a),
      .carry (carry_a)
    );

    che_compressor #(.WIDTH(29)) u_second (
      .a     (sum_a),
      .b     (carry_a),
      .c     (product_carry[2*p+1]),
      .sum   (sum_b),
      .carry (carry_b)
    );

    assign pair_sum[p] = sum_b + carry_b;
  end

  che_clock_gate u_pair_gate (
    .clk       (clk),
    .enable    (tag_valid[3]),
    .scan_en   (scan_en),
    .gated_clk (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    pair_total <= pair_sum;
  end

  // Phasor accumulators, 35 bits hold 64 taps of full-scale products
  logic [34:0] phasor_real;
  logic [34:0] phasor_imag;
  logic [34:0] real_next;
  logic [34:0] imag_next;
  logic        accumulate;
  logic        accumulate_first;
  logic        accumulate_last;
  logic        phasor_clk;

  assign accumulate       = tag_valid[4] && tag_pass[4] != PASS2;
  assign accumulate_first = tag_pair[4] == 5'd0;
  assign accumulate_last  = accumulate && tag_pair[4] == LAST_PAIR;

  for (genvar part = 0; part < 2; part++) begin : g_accumulate
    logic [34:0] previous;
    logic [34:0] even_term;
    logic [34:0] odd_term;
    logic [34:0] sum;
    logic [34:0] carry;

    assign previous  = accumulate_first ? 35'b0 : (part == 0 ? phasor_real : phasor_imag);
    assign even_term = {{6{pair_total[part][28]}}, pair_total[part]};
    assign odd_term  = {{6{pair_total[part+2][28]}}, pair_total[part+2]};

    che_compressor #(.WIDTH(35)) u_sum (
      .a     (previous),
      .b     (even_term),
      .c     (odd_term),
      .sum   (sum),
      .carry (carry)
    );

    if (part == 0) begin : g_real
      assign real_next = sum + carry;
    end else begin : g_imag
      assign imag_next = sum + carry;
    end
  end

  che_clock_gate u_phasor_gate (
    .clk       (clk),
    .enable    (accumulate),
    .scan_en   (scan_en),
    .gated_clk (phasor_clk)
  );

  always_ff @(posedge phasor_clk) begin
    phasor_real <= real_next;
    phasor_imag <= imag_next;
  end

  // Post-processing sequence: count, shift, 16 vectoring steps, key, and
  // for a tracked segment the loop, 16 rotation steps and rounding
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      post_state     <= POST_IDLE;
      post_step      <= 4'd0;
      post_integrity <= 1'b0;
    end else if (abort) begin
      post_state <= POST_IDLE;
    end else begin
      case (post_state)
        POST_IDLE: begin
          if (accumulate_last) begin
            post_state     <= POST_COUNT;
            post_integrity <= tag_pass[4] == INTEGRITY;
          end
        end
        POST_COUNT: begin
          post_state <= POST_SHIFT;
        end
        POST_SHIFT: begin
          post_state <= POST_VECTOR;
          post_step  <= 4'd0;
        end
        POST_VECTOR: begin
          post_step <= post_step + 4'd1;
          if (post_step == 4'd15) begin
            post_state <= POST_KEY;
          end
        end
        POST_KEY: begin
          post_state <= post_integrity ? POST_IDLE : POST_LOOP;
        end
        POST_LOOP: begin
          post_state <= POST_ROTATE;
          post_step  <= 4'd0;
        end
        POST_ROTATE: begin
          post_step <= post_step + 4'd1;
          if (post_step == 4'd15) begin
            post_state <= POST_ROUND;
          end
        end
        default: begin
          post_state <= POST_IDLE;
        end
      endcase
    end
  end

  // Normalization, first the bits needed beside the sign
  logic [33:0] phasor_bits;
  logic [5:0]  needed_bits;
  logic [5:0]  phasor_width;
  logic        phasor_zero;

  assign phasor_bits = (phasor_real[33:0] ^ {34{phasor_real[34]}}) | (phasor_imag[33:0] ^ {34{phasor_imag[34]}});
  assign phasor_zero = phasor_width == 6'd0;

  always_comb begin
    needed_bits = 6'd0;
    for (int k = 0; k < 34; k++) begin
      if (phasor_bits[k]) begin
        needed_bits = 6'(k + 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (post_state == POST_COUNT) begin
      phasor_width <= needed_bits;
    end
  end

  // Then the shift by width - 13, done as one right shift of the parts
  // moved up by 12 so that left shifts of up to 12 come out exact
  logic [5:0]  shift_amount;
  logic [46:0] real_wide;
  logic [46:0] imag_wide;
  logic [17:0] real_shifted;
  logic [17:0] imag_shifted;
  logic [17:0] vector_x;
  logic [17:0] vector_y;
  logic [15:0] vector_z;

  assign shift_amount = phasor_width - 6'd1;
  assign real_wide    = {phasor_real, 12'b0};
  assign imag_wide    = {phasor_imag, 12'b0};
  assign real_shifted = 18'($signed(real_wide) >>> shift_amount);
  assign imag_shifted = 18'($signed(imag_wide) >>> shift_amount);

  always_comb begin
    if (real_shifted[17]) begin
      vector_x = -real_shifted;
      vector_y = -imag_shifted;
      vector_z = 16'h8000;
    end else begin
      vector_x = real_shifted;
      vector_y = imag_shifted;
      vector_z = 16'h0000;
    end
  end

  // CORDIC
  logic        cordic_load;
  logic [17:0] cordic_load_x;
  logic [17:0] cordic_load_y;
  logic [15:0] cordic_load_z;
  logic        cordic_iterate;
  logic [17:0] cordic_x;
  logic [17:0] cordic_y;
  logic [15:0] cordic_z;
  logic [15:0] rho_next;
  logic [15:0] rho;
  logic        rotation_flip;

  assign rotation_flip  = rho_next[15] ^ rho_next[14];
  assign cordic_load    = post_state == POST_SHIFT || post_state == POST_LOOP;
  assign cordic_iterate = post_state == POST_VECTOR || post_state == POST_ROTATE;
  assign cordic_load_x  = post_state == POST_SHIFT ? vector_x : ROTATION_START;
  assign cordic_load_y  = post_state == POST_SHIFT ? vector_y : 18'd0;
  assign cordic_load_z  = post_state == POST_SHIFT ? vector_z : {rho_next[15] ^ rotation_flip, rho_next[14:0]};

  che_cordic u_cordic (
    .clk       (clk),
    .scan_en   (scan_en),
    .load      (cordic_load),
    .load_x    (cordic_load_x),
    .load_y    (cordic_load_y),
    .load_z    (cordic_load_z),
    .iterate   (cordic_iterate),
    .vectoring (post_state == POST_VECTOR),
    .step      (post_step),
    .x         (cordic_x),
    .y         (cordic_y),
    .z         (cordic_z)
  );

  // Magnitude key and weight. The CORDIC magnitude lies in 6,745 to 19,079,
  // so its leading one is bit 12, 13 or 14.
  logic [5:0]  key_exponent;
  logic [9:0]  key_fraction;
  logic [15:0] key;
  logic [15:0] angle;
  logic [1:0]  weight;
  logic [1:0]  phasor_weight;
  logic        result_clk;

  always_comb begin
    if (cordic_x[14]) begin
      key_exponent = phasor_width + 6'd3;
      key_fraction = cordic_x[13:4];
    end else if (cordic_x[13]) begin
      key_exponent = phasor_width + 6'd2;
      key_fraction = cordic_x[12:3];
    end else begin
      key_exponent = phasor_width + 6'd1;
      key_fraction = cordic_x[11:2];
    end
  end

  assign key    = phasor_zero ? 16'd0 : {key_exponent, key_fraction};
  assign angle  = phasor_zero ? 16'd0 : cordic_z;
  assign weight = phasor_zero ? 2'd0 : 2'(key >= threshold1) + 2'(key >= threshold2) + 2'(key >= threshold3);

  che_clock_gate u_result_gate (
    .clk       (clk),
    .enable    (post_state == POST_KEY),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always_ff @(posedge result_clk) begin
    phasor_key    <= key;
    phasor_angle  <= angle;
    phasor_weight <= weight;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_result_valid <= 1'b0;
    end else begin
      check_result_valid <= post_state == POST_KEY && post_integrity && !abort;
    end
  end

  // Loop
  che_loop u_loop (
    .clk         (clk),
    .scan_en     (scan_en),
    .clear       (packet_start),
    .predict     (post_state == POST_COUNT && !post_integrity),
    .measure     (post_state == POST_KEY && !post_integrity),
    .update      (post_state == POST_LOOP),
    .angle       (angle),
    .angle_valid (weight != 2'd0),
    .k1          (k1),
    .k2          (k2),
    .rho_next    (rho_next),
    .rho         (rho)
  );

  // Cosine and sine, rounded to 10 bits and turned back by half a turn
  // where the phase was folded
  function automatic logic [9:0] round_trig(input logic [17:0] value, input logic negate);
    logic        round_up;
    logic [12:0] rounded;
    logic [9:0]  clamped;
    round_up = value[5] & (value[6] | (value[4:0] != 5'd0));
    rounded  = {value[17], value[17:6]} + {12'b0, round_up};
    if ($signed(rounded) > 13'sd511) begin
      clamped = 10'd511;
    end else if ($signed(rounded) < -13'sd511) begin
      clamped = -10'd511;
    end else begin
      clamped = rounded[9:0];
    end
    return negate ? -clamped : clamped;
  endfunction

  logic flip;
  logic trig_clk;

  always_ff @(posedge clk) begin
    if (post_state == POST_LOOP) begin
      flip <= rotation_flip;
    end
  end

  che_clock_gate u_trig_gate (
    .clk       (clk),
    .enable    (post_state == POST_ROUND),
    .scan_en   (scan_en),
    .gated_clk (trig_clk)
  );

  always_ff @(posedge trig_clk) begin
    cosine <= round_trig(cordic_x, flip);
    sine   <= round_trig(cordic_y, flip);
  end

  // Pass 2 taps, C + rne(R, 9) saturated to 16 bits
  function automatic logic [15:0] combine_tap(input logic [22:0] rotated, input logic [15:0] combined);
    logic        round_up;
    logic [17:0] total;
    round_up = rotated[8] & (rotated[9] | (rotated[7:0] != 8'd0));
    total    = {{2{combined[15]}}, combined} + {{4{rotated[22]}}, rotated[22:9]} + {17'b0, round_up};
    if (total[17:15] == 3'b000 || total[17:15] == 3'b111) begin
      return total[15:0];
    end else if (total[17]) begin
      return 16'h8000;
    end else begin
      return 16'h7FFF;
    end
  endfunction

  logic [31:0] old_even;
  logic [31:0] old_odd;
  logic [31:0] new_even;
  logic [31:0] new_odd;

  assign old_even = segment_first ? 32'b0 : combined_read_data0;
  assign old_odd  = segment_first ? 32'b0 : combined_read_data1;
  assign new_even = {combine_tap(pair_total[1][22:0], old_even[31:16]), combine_tap(pair_total[0][22:0], old_even[15:0])};
  assign new_odd  = {combine_tap(pair_total[3][22:0], old_odd[31:16]), combine_tap(pair_total[2][22:0], old_odd[15:0])};

  // Segment word metadata: angle, key, weight and rotation phase in words 0 to 3
  logic [15:0] segment_info;

  always_comb begin
    case (tag_pair[2])
      5'd0:    segment_info = phasor_angle;
      5'd1:    segment_info = phasor_key;
      5'd2:    segment_info = {14'b0, phasor_weight};
      5'd3:    segment_info = rho;
      default: segment_info = 16'b0;
    endcase
  end

  // Dump bank and combined SRAM reads. Pass 1 and the integrity pass read
  // the combined CIR with the taps. Pass 2 reads it two cycles later, so that
  // it meets the rotated taps at the rounding stage.
  logic       pass2_read;
  logic       combine_write;
  logic       store_write;

  assign pass2_read    = tag_valid[1] && tag_pass[1] == PASS2;
  assign store_write   = tag_valid[2] && tag_pass[2] == PASS2;
  assign combine_write = tag_valid[4] && tag_pass[4] == PASS2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_pair          <= 5'd0;
      combined_read      <= 1'b0;
      combined_read_addr <= 8'd0;
    end else begin
      if (issue_valid && issue_pass != INTEGRITY) begin
        dump_pair <= issue_pair;
      end
      combined_read <= 1'b0;
      if (abort) begin
        combined_read <= 1'b0;
      end else if (issue_valid_next && issue_pass_next == PASS1) begin
        combined_read      <= start_segment != 6'd0;
        combined_read_addr <= {2'b00, ~start_segment[0], issue_pair_next};
      end else if (issue_valid_next && issue_pass_next == INTEGRITY) begin
        combined_read      <= 1'b1;
        combined_read_addr <= {check_slot, ~check_slot, 1'b0, issue_pair_next};
      end else if (pass2_read) begin
        combined_read      <= !segment_first;
        combined_read_addr <= {2'b00, ~segment_index[0], tag_pair[1]};
      end
    end
  end

  // Combined SRAM writes: pass 2 taps, or one integrity result word
  logic combined_data_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      combined_write      <= 2'b00;
      combined_write_addr <= 8'd0;
    end else begin
      combined_write <= 2'b00;
      if (abort) begin
        combined_write <= 2'b00;
      end else if (combine_write) begin
        combined_write      <= 2'b11;
        combined_write_addr <= segment_final ? {segment_slot, ~segment_slot, 1'b0, tag_pair[4]} : {2'b00, segment_index[0], tag_pair[4]};
      end else if (check_write_valid) begin
        combined_write      <= check_segment[0] ? 2'b10 : 2'b01;
        combined_write_addr <= check_write_addr;
      end
    end
  end

  che_clock_gate u_combined_data_gate (
    .clk       (clk),
    .enable    (combine_write | check_write_valid),
    .scan_en   (scan_en),
    .gated_clk (combined_data_clk)
  );

  always_ff @(posedge combined_data_clk) begin
    if (combine_write) begin
      combined_write_data0 <= new_even;
      combined_write_data1 <= new_odd;
    end else begin
      combined_write_data0 <= check_write_data;
      combined_write_data1 <= check_write_data;
    end
  end

  // Segment SRAM: integrity reads, pass 2 stores the taps with their metadata
  logic segment_data_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      segment_enable <= 4'b0000;
      segment_write  <= 1'b0;
      segment_addr   <= 9'd0;
    end else begin
      segment_enable <= 4'b0000;
      segment_write  <= 1'b0;
      if (abort) begin
        segment_enable <= 4'b0000;
      end else if (issue_valid_next && issue_pass_next == INTEGRITY) begin
        segment_enable <= 4'b0001 << check_segment[5:4];
        segment_addr   <= {check_segment[3:0], issue_pair_next};
      end else if (store_write) begin
        segment_enable <= 4'b0001 << segment_index[5:4];
        segment_write  <= 1'b1;
        segment_addr   <= {segment_index[3:0], tag_pair[2]};
      end
    end
  end

  che_clock_gate u_segment_data_gate (
    .clk       (clk),
    .enable    (store_write),
    .scan_en   (scan_en),
    .gated_clk (segment_data_clk)
  );

  always_ff @(posedge segment_data_clk) begin
    segment_write_data <= {segment_info, dump_data};
  end

  // Segment update state and latency
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tracking_busy <= 1'b0;
      segment_done  <= 1'b0;
      cycle_count   <= 8'd0;
    end else begin
      segment_done <= combine_write && tag_pair[4] == LAST_PAIR && !abort;
      if (segment_start) begin
        cycle_count <= 8'd2;
      end else if (tracking_busy) begin
        cycle_count <= cycle_count + 8'd1;
      end
      if (abort || segment_done) begin
        tracking_busy <= 1'b0;
      end else if (segment_start) begin
        tracking_busy <= 1'b1;
      end
    end
  end

  assign latency = cycle_count;

  // Invariants
  // The assertions are off during reset, which lint takes for a synchronous use of rst_n.
  // verilator lint_off SYNCASYNCNET
  start_when_idle: assert property (@(posedge clk) disable iff (!rst_n) !(segment_start || integrity_start) || !busy);
  issue_when_free: assert property (@(posedge clk) disable iff (!rst_n) !(segment_start || start_pass2 || check_read_start) || !issue_valid || issue_pair == LAST_PAIR);
  post_when_free: assert property (@(posedge clk) disable iff (!rst_n) !accumulate_last || post_state == POST_IDLE);
  one_segment_sram: assert property (@(posedge clk) disable iff (!rst_n) (segment_enable & (segment_enable - 4'd1)) == 4'd0);
  no_port_collision: assert property (@(posedge clk) disable iff (!rst_n) !combined_read || combined_write == 2'b00 || combined_read_addr != combined_write_addr);
  // verilator lint_on SYNCASYNCNET

endmodule
