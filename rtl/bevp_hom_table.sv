// Homography table

module bevp_hom_table #(
  parameter int SIDE_WIDTH = 1
) (
  input  logic                  clk,
  input  logic                  front_clock,
  input  logic                  reset,
  input  logic                  config_reset,
  input  logic                  scan_en,
  input  logic                  waiting,
  input  logic                  resume,

  input  logic                  commit_toggle,
  output logic                  commit_copy,
  input  logic [5:0]            commit_entry,
  input  logic [215:0]          commit_coefficients,
  output logic                  hold,

  input  logic                  in_valid,
  input  logic [5:0]            in_entry,
  input  logic [SIDE_WIDTH-1:0] in_side,
  input  logic [9:0]            in_cell_x,
  input  logic [9:0]            in_cell_y,

  output logic                  out_valid,
  output logic [SIDE_WIDTH-1:0] out_side,
  output logic [215:0]          out_coefficients,
  output logic [9:0]            out_cell_x,
  output logic [9:0]            out_cell_y
);

  // read stage
  logic                  read_valid;
  logic [5:0]            read_entry;
  logic [SIDE_WIDTH-1:0] read_side;
  logic [9:0]            read_cell_x;
  logic [9:0]            read_cell_y;

  always_ff @(posedge front_clock) begin
    if (reset) begin
      read_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      read_valid <= in_valid;
      out_valid <= read_valid;
    end
  end

  always_ff @(posedge front_clock) begin
    read_entry <= in_entry;
    read_side <= in_side;
    read_cell_x <= in_cell_x;
    read_cell_y <= in_cell_y;
    out_side <= read_side;
    out_cell_x <= read_cell_x;
    out_cell_y <= read_cell_y;
  end

  // Read the issued sample's entry, and in the last stall cycle read again
  // the entry of the sample whose word the stall left on the SRAM output.
  logic read;
  logic commit_request;
  logic write;

  assign read = (~waiting & in_valid) | (waiting & resume & read_valid);

  // Write a commit in a stall cycle other than the last or in a bubble of
  // stage 1. The sequencer is held one cycle to make the bubble.
  assign commit_request = (commit_toggle ^ commit_copy) & ~reset & ~config_reset;
  assign write = commit_request & ((waiting & ~resume) | (~waiting & ~in_valid));
  assign hold = commit_request & in_valid;

  always_ff @(posedge clk) begin
    if (~commit_request | write) begin
      commit_copy <= commit_toggle;
    end
  end

  // table SRAM
  logic [5:0]   address;
  logic [255:0] read_data;

  assign address = write ? commit_entry : (waiting ? read_entry : in_entry);

  bevp_sram_64x256 u_hom (
    .clk(clk),
    .enable(read | write),
    .write_enable(write),
    .address(address),
    .write_data({40'd0, commit_coefficients}),
    .read_data(read_data)
  );

  // coefficient register, loaded only after a read
  logic read_done;
  logic coefficient_clock;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_done <= 1'b0;
    end else begin
      read_done <= read;
    end
  end

  bevp_clock_gate u_coefficient_gate (
    .clk(clk),
    .enable(read_done & ~waiting),
    .test_enable(scan_en),
    .gated_clock(coefficient_clock)
  );

  always_ff @(posedge coefficient_clock) begin
    out_coefficients <= read_data[215:0];
  end

endmodule
