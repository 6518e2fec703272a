// Tile cache tags

module bevp_tags #(
  parameter int SIDE_WIDTH = 1
) (
  input  logic                  clk,
  input  logic                  front_clock,
  input  logic                  reset,
  input  logic                  job_start,

  input  logic                  in_valid,
  input  logic                  in_sample_valid,
  input  logic [SIDE_WIDTH-1:0] in_side,
  input  logic [2:0]            in_camera,
  input  logic                  in_pass,
  input  logic [8:0]            in_x0,
  input  logic [8:0]            in_y0,
  input  logic [5:0]            in_fx,
  input  logic [5:0]            in_fy,

  input  logic                  allocate,
  input  logic [1:0]            allocate_port,
  output logic [3:0]            allocate_entry,
  input  logic                  burst_done,
  input  logic [3:0]            burst_entry,
  input  logic                  burst_ok,
  input  logic                  resume,
  input  logic                  resume_error,

  output logic                  waiting,
  output logic                  out_valid,
  output logic                  out_sample_valid,
  output logic [SIDE_WIDTH-1:0] out_side,
  output logic                  out_pass,
  output logic [2:0]            out_camera,
  output logic [2:0]            out_x0_low,
  output logic [2:0]            out_y0_low,
  output logic [5:0]            out_fx,
  output logic [5:0]            out_fy,
  output logic [3:0][3:0]       out_entries,
  output logic [3:0]            out_missing,
  output logic [1:0][5:0]       out_tile_x,
  output logic [1:0][5:0]       out_tile_y
);

  localparam int ENTRIES = 16;

  // tag store
  logic [ENTRIES-1:0]      tag_valid;
  logic [ENTRIES-1:0]      tag_reserved;
  logic [2:0]              tag_camera [ENTRIES];
  logic [ENTRIES-1:0]      tag_pass;
  logic [5:0]              tag_x [ENTRIES];
  logic [5:0]              tag_y [ENTRIES];
  logic [3:0]              pointer;

  // Tiles of the footprint: x0 and x0 + 1 differ in tile only when x0 is the
  // last column of a tile, and likewise for rows.
  logic [1:0][5:0] sample_tile_x;
  logic [1:0][5:0] sample_tile_y;
  logic [3:0]      sample_need;

  assign sample_tile_x[0] = in_x0[8:3];
  assign sample_tile_x[1] = in_x0[8:3] + 6'(in_x0[2:0] == 3'd7);
  assign sample_tile_y[0] = in_y0[8:3];
  assign sample_tile_y[1] = in_y0[8:3] + 6'(in_y0[2:0] == 3'd7);
  assign sample_need = {(in_x0[2:0] == 3'd7) & (in_y0[2:0] == 3'd7), in_y0[2:0] == 3'd7, in_x0[2:0] == 3'd7, 1'b1};

  // Look up the sample entering stage 6, or in the last stall cycle the one
  // waiting there.
  logic [2:0]      lookup_camera;
  logic            lookup_pass;
  logic [1:0][5:0] lookup_x;
  logic [1:0][5:0] lookup_y;

  assign lookup_camera = resume ? out_camera : in_camera;
  assign lookup_pass = resume ? out_pass : in_pass;
  assign lookup_x = resume ? out_tile_x : sample_tile_x;
  assign lookup_y = resume ? out_tile_y : sample_tile_y;

  // compare every entry on four ports
  logic [ENTRIES-1:0]      match_source;
  logic [1:0][ENTRIES-1:0] match_x;
  logic [1:0][ENTRIES-1:0] match_y;
  logic [3:0][ENTRIES-1:0] match;
  logic [3:0]              hit;
  logic [3:0][3:0]         hit_entry;

  function automatic logic [3:0] entry_number(input logic [ENTRIES-1:0] one_hot);
    entry_number = 4'd0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      entry_number = entry_number | ({4{one_hot[entry]}} & 4'(entry));
    end
  endfunction

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_compare
    assign match_source[entry] = tag_valid[entry] & (tag_camera[entry] == lookup_camera) & (tag_pass[entry] == lookup_pass);
    assign match_x[0][entry] = tag_x[entry] == lookup_x[0];
    assign match_x[1][entry] = tag_x[entry] == lookup_x[1];
    assign match_y[0][entry] = tag_y[entry] == lookup_y[0];
    assign match_y[1][entry] = tag_y[entry] == lookup_y[1];
  end

  for (genvar port = 0; port < 4; port++) begin : g_port
    assign match[port] = match_source & match_x[port % 2] & match_y[port / 2];
    assign hit[port] = |match[port];
    assign hit_entry[port] = entry_number(match[port]);
  end

  // stage 6 sample
  logic [3:0] need;
  logic [3:0] hit_registered;

  always_ff @(posedge front_clock) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge front_clock) begin
    out_side <= in_side;
    out_camera <= in_camera;
    out_pass <= in_pass;
    out_x0_low <= in_x0[2:0];
    out_y0_low <= in_y0[2:0];
    out_fx <= in_fx;
    out_fy <= in_fy;
    out_tile_x <= sample_tile_x;
    out_tile_y <= sample_tile_y;
    need <= sample_need;
  end

  // Register the miss, which stalls stages 1 to 6. The entries are looked up
  // again in the last stall cycle, once the fill is complete.
  always_ff @(posedge clk) begin
    if (reset) begin
      waiting <= 1'b0;
      out_sample_valid <= 1'b0;
    end else if (~waiting) begin
      waiting <= in_valid & in_sample_valid & (|(sample_need & ~hit));
      out_sample_valid <= in_sample_valid;
    end else if (resume) begin
      waiting <= 1'b0;
      out_sample_valid <= out_sample_valid & ~resume_error;
    end
  end

  always_ff @(posedge clk) begin
    if (~waiting | resume) begin
      out_entries <= hit_entry;
      hit_registered <= hit;
    end
  end

  assign out_missing = need & ~hit_registered;

  // Choose a victim: the lowest free entry, else the first entry from the
  // pointer on that holds no tile of the waiting footprint.
  logic [ENTRIES-1:0]   free;
  logic [ENTRIES-1:0]   kept;
  logic [ENTRIES-1:0]   candidate;
  logic [2*ENTRIES-1:0] rotated;
  logic [3:0]           lowest_free;
  logic [3:0]           rotated_first;
  logic                 pointer_choice;

  assign free = ~tag_valid & ~tag_reserved;
  assign pointer_choice = free == '0;

  logic [3:0][ENTRIES-1:0] footprint;

  for (genvar port = 0; port < 4; port++) begin : g_footprint
    assign footprint[port] = (need[port] & hit_registered[port]) ? ENTRIES'(1) << out_entries[port] : '0;
  end

  assign kept = tag_reserved | footprint[0] | footprint[1] | footprint[2] | footprint[3];
  assign candidate = ~kept;
  assign rotated = {candidate, candidate} >> pointer;

  always_comb begin
    lowest_free = 4'd0;
    rotated_first = 4'd0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (free[entry]) begin
        lowest_free = 4'(entry);
      end
      if (rotated[entry]) begin
        rotated_first = 4'(entry);
      end
    end
  end

  assign allocate_entry = pointer_choice ? pointer + rotated_first : lowest_free;

  // update valid and reserved bits
  always_ff @(posedge clk) begin
    if (reset | job_start) begin
      tag_valid <= '0;
      tag_reserved <= '0;
      pointer <= 4'd0;
    end else begin
      if (allocate) begin
        tag_valid[allocate_entry] <= 1'b0;
        tag_reserved[allocate_entry] <= 1'b1;
      end
      if (allocate & pointer_choice) begin
        pointer <= allocate_entry + 4'd1;
      end
      if (burst_done) begin
        tag_valid[burst_entry] <= burst_ok;
        tag_reserved[burst_entry] <= 1'b0;
      end
    end
  end

  // write the tag of an allocated entry
  always_ff @(posedge clk) begin
    if (allocate) begin
      tag_camera[allocate_entry] <= out_camera;
      tag_pass[allocate_entry] <= out_pass;
      tag_x[allocate_entry] <= out_tile_x[allocate_port[0]];
      tag_y[allocate_entry] <= out_tile_y[allocate_port[1]];
    end
  end

endmodule
