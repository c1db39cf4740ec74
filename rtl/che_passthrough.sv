// Row pass-through registers for the polarity, pulse and sync signals
module che_passthrough (
  input  logic clk,
  input  logic west_polarity,
  input  logic west_pulse,
  input  logic west_segment_sync,
  input  logic west_packet_sync,
  output logic east_polarity,
  output logic east_pulse,
  output logic east_segment_sync,
  output logic east_packet_sync
);

  // No reset on purpose: a copy held in reset keeps passing the syncs along
  // the row, so its east neighbours stay in step.
  always_ff @(posedge clk) begin
    east_polarity     <= west_polarity;
    east_pulse        <= west_pulse;
    east_segment_sync <= west_segment_sync;
    east_packet_sync  <= west_packet_sync;
  end

endmodule
