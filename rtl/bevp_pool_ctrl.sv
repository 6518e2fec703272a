// Pooling control

module bevp_pool_ctrl
  import bevp_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic         in_sample_valid,
  input  logic         in_first,
  input  logic         in_last,
  input  logic [5:0]   in_cell,
  input  logic         in_pass,
  input  logic         in_buffer,
  input  logic         in_tile_last,
  output logic [16:0]  final_recip,
  input  logic         lanes_valid,
  input  logic [127:0] lane_max,
  input  logic [127:0] lane_mean,
  output logic         write_enable,
  output logic         write_buffer,
  output logic [7:0]   write_address,
  output logic [127:0] write_data,
  output logic         tile_written,
  output logic         tile_written_buffer
);

  // Build the count reciprocal table R(c) = round(2^16 / c). Entry 0 is never
  // used for a nonzero sum, because a cell without valid samples sums to zero.
  typedef logic [64*RECIP_WIDTH-1:0] recip_table_t;

  function automatic recip_table_t count_recip_table();
    recip_table_t table_value;
    for (int count = 0; count < 64; count++) begin
      table_value[count*RECIP_WIDTH +: RECIP_WIDTH] = (count == 0) ? '0 : RECIP_WIDTH'(((1 << 17) + count) / (2 * count));
    end
    return table_value;
  endfunction

  localparam recip_table_t COUNT_RECIP = count_recip_table();

  logic cell_end;

  assign cell_end = in_valid & in_last;

  // gate register groups
  logic count_clock;
  logic cell_clock;
  logic write_clock;
  logic mean_pending;

  bevp_clock_gate u_count_gate (
    .clk(clk),
    .enable(in_valid),
    .test_enable(scan_en),
    .gated_clock(count_clock)
  );

  bevp_clock_gate u_cell_gate (
    .clk(clk),
    .enable(cell_end),
    .test_enable(scan_en),
    .gated_clock(cell_clock)
  );

  bevp_clock_gate u_write_gate (
    .clk(clk),
    .enable(lanes_valid | mean_pending),
    .test_enable(scan_en),
    .gated_clock(write_clock)
  );

  // count valid samples
  logic [COUNT_WIDTH-1:0] count;
  logic [COUNT_WIDTH-1:0] count_next;

  assign count_next = (in_first ? '0 : count) + COUNT_WIDTH'(in_sample_valid);

  always_ff @(posedge count_clock) begin
    count <= count_next;
  end

  // hold the finished cell
  logic [5:0] held_cell;
  logic       held_pass;
  logic       held_buffer;
  logic       held_tile_last;

  always_ff @(posedge cell_clock) begin
    final_recip <= COUNT_RECIP[count_next*RECIP_WIDTH +: RECIP_WIDTH];
    held_cell <= in_cell;
    held_pass <= in_pass;
    held_buffer <= in_buffer;
    held_tile_last <= in_tile_last;
  end

  // write maximum then mean word
  logic write_tile_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      mean_pending <= 1'b0;
      write_enable <= 1'b0;
      tile_written <= 1'b0;
    end else begin
      mean_pending <= lanes_valid;
      write_enable <= lanes_valid | mean_pending;
      tile_written <= write_enable & write_address[0] & write_tile_last;
    end
  end

  // The mean word takes the cycle after the maximum word, so a cell's lane
  // results must never follow the previous cell's directly.
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(lanes_valid && mean_pending));
    end
  end

  always_ff @(posedge write_clock) begin
    if (mean_pending) begin
      write_data <= lane_mean;
      write_address[0] <= 1'b1;
    end else begin
      write_data <= lane_max;
      write_address <= {held_pass, held_cell, 1'b0};
      write_buffer <= held_buffer;
      write_tile_last <= held_tile_last;
    end
  end

  // report the written tile
  always_ff @(posedge clk) begin
    if (write_enable & write_address[0] & write_tile_last) begin
      tile_written_buffer <= write_buffer;
    end
  end

endmodule
