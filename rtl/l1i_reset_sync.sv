// Reset synchronizer, asserted asynchronously and released on clk

module l1i_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic meta;
  logic sync;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      meta <= 1'b0;
      sync <= 1'b0;
    end else begin
      meta <= 1'b1;
      sync <= meta;
    end
  end

  // Scan controls the reset from the pin directly
  assign rst_n_out = scan_mode ? rst_n_in : sync;

endmodule
