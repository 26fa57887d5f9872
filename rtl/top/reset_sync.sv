// Reset synchronizer for one clock domain with a scan override.
module reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic scan_mode,
  output logic reset_out_n
);

  logic synced_n;

  sync_2ff u_sync (
    .clk(clk),
    .rst_n(1'b1),
    .d(reset_in_n),
    .q(synced_n)
  );

  // Scan shift must never reset the logic it passes through
  assign reset_out_n = synced_n | scan_mode;

endmodule
