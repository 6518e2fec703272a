// Reset synchronizer

module bevp_reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic reset
);

  logic [1:0] release_stage;
  logic       reset_stage;

  // clear at once, release on the clock
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      release_stage <= 2'b00;
    end else begin
      release_stage <= {release_stage[0], 1'b1};
    end
  end

  // The last two stages have no clear, so assertion also reaches the domain
  // and the other domain on a clock edge.
  always_ff @(posedge clk) begin
    reset_stage <= ~release_stage[1];
    reset <= reset_stage;
  end

endmodule
