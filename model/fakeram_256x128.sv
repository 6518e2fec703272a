// Simulation model of fakeram_256x128

module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] memory [256];

  // Store the whole word. The kit's model ORs it into the old word, which no
  // macro does.
  always_ff @(posedge clk) begin
    if (ce_in & we_in) begin
      memory[addr_in] <= wd_in;
    end
  end

  // Return the old word, also in a write cycle. Without an enable the output
  // is unknown, as in the kit's model.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
