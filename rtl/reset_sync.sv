// Reset synchronizer: the reset pin is sampled by two plain flops, so the
// domain's synchronous resets assert within three cycles. In test mode the pin
// drives the domain directly, which keeps both flops on a scan chain.
module reset_sync (
  input  logic clk,
  input  logic reset_pin_n,
  input  logic test_mode,
  output logic reset_n
);

  logic reset_meta_n;
  logic reset_out_n;

  always_ff @(posedge clk) begin
    reset_meta_n <= reset_pin_n;
    reset_out_n <= reset_meta_n;
  end

  assign reset_n = test_mode ? reset_pin_n : reset_out_n;

endmodule
