// Integrity pass sequencer. It walks the stored segments one at a time and
// has the tracking datapath form each segment's phasor against the final
// combined CIR, then turns the key and angle that come back into a result
// word beside the slot's CIR. Each segment waits for the previous result, so
// a segment takes LAGS/2 + 25 cycles.
module che_integrity (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        integrity_start,
  input  logic [6:0]  integrity_segments,
  input  logic        slot,
  input  logic        abort,
  output logic        busy,
  output logic        read_start,
  output logic [5:0]  segment,
  output logic        result_slot,
  input  logic        rho_valid,
  input  logic [15:0] stored_rho,
  input  logic        result_valid,
  input  logic [15:0] result_key,
  input  logic [15:0] result_angle,
  output logic        write_valid,
  output logic [7:0]  write_addr,
  output logic [31:0] write_data,
  output logic        integrity_done,
  output logic [6:0]  integrity_checked
);

  typedef enum logic [1:0] {
    IDLE,
    START,
    WAIT
  } state_t;

  state_t      state;
  logic [5:0]  final_segment;
  logic [15:0] rho;
  logic        last_result;

  assign busy        = state != IDLE;
  assign read_start  = state == START;
  assign write_valid = state == WAIT && result_valid && !abort;
  assign last_result = segment == final_segment;

  // Result word for segment s at word 96 + s/2 of the slot
  assign write_addr = {result_slot, ~result_slot, 1'b1, segment[5:1]};
  assign write_data = {result_key, result_angle - rho};

  // Sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state             <= IDLE;
      segment           <= 6'd0;
      final_segment     <= 6'd0;
      result_slot       <= 1'b0;
      integrity_done    <= 1'b0;
      integrity_checked <= 7'd0;
    end else begin
      integrity_done <= 1'b0;
      if (abort) begin
        state <= IDLE;
      end else begin
        case (state)
          IDLE: begin
            if (integrity_start) begin
              state             <= START;
              segment           <= 6'd0;
              final_segment     <= 6'(integrity_segments - 7'd1);
              result_slot       <= slot;
              integrity_checked <= 7'd0;
            end
          end
          START: begin
            state <= WAIT;
          end
          default: begin
            if (result_valid) begin
              integrity_checked <= integrity_checked + 7'd1;
              if (last_result) begin
                state          <= IDLE;
                integrity_done <= 1'b1;
              end else begin
                state   <= START;
                segment <= segment + 6'd1;
              end
            end
          end
        endcase
      end
    end
  end

  // Stored rotation phase of the segment under check
  logic rho_clk;

  che_clock_gate u_rho_gate (
    .clk       (clk),
    .enable    (rho_valid),
    .scan_en   (scan_en),
    .gated_clk (rho_clk)
  );

  always_ff @(posedge rho_clk) begin
    rho <= stored_rho;
  end

  // The assertions are off during reset, which lint takes for a synchronous use of rst_n.
  // verilator lint_off SYNCASYNCNET
  start_when_idle: assert property (@(posedge clk) disable iff (!rst_n) !integrity_start || state == IDLE);
  result_when_waiting: assert property (@(posedge clk) disable iff (!rst_n) !result_valid || state == WAIT);
  // verilator lint_on SYNCASYNCNET

endmodule
