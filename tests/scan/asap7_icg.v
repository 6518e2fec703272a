// ASAP7 clock gate models

// The kit's Liberty describes the clock gates by a state table, which
// read_liberty leaves out. The flush script expands this macro for every
// clock gate of the Liberty.
`define ASAP7_ICG(name) \
  module name (GCLK, ENA, SE, CLK); \
    output GCLK; \
    input ENA, SE, CLK; \
    reg enable_latched; \
    always @(*) if (!CLK) enable_latched = ENA | SE; \
    assign GCLK = CLK & enable_latched; \
  endmodule
