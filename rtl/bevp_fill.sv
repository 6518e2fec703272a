// Tile fill and AXI4 read manager

module bevp_fill (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic              job_start,
  input  logic [6:0]        width_tiles,
  input  logic [5:0][21:0]  camera_base,

  input  logic              waiting,
  input  logic [3:0]        missing,
  input  logic [2:0]        camera,
  input  logic              pass,
  input  logic [1:0][5:0]   tile_x,
  input  logic [1:0][5:0]   tile_y,
  output logic              allocate,
  output logic [1:0]        allocate_port,
  input  logic [3:0]        allocate_entry,
  output logic              burst_done,
  output logic [3:0]        burst_entry,
  output logic              burst_ok,
  output logic              resume,
  output logic              resume_error,

  output logic              beat_write,
  output logic [3:0]        beat_entry,
  output logic [4:0]        beat_index,
  output logic [255:0]      beat_data,

  output logic [31:0]       m_axi_araddr,
  output logic              m_axi_arvalid,
  input  logic              m_axi_arready,
  input  logic [255:0]      m_axi_rdata,
  input  logic [1:0]        m_axi_rresp,
  input  logic              m_axi_rlast,
  input  logic              m_axi_rvalid,
  output logic              m_axi_rready,

  output logic              error_toggle,
  output logic [15:0]       fills_done
);

  // Take up a new miss. Every missing tile gets its entry in the first cycles,
  // before any burst can end, so the victims never depend on the latency.
  logic            active;
  logic [3:0]      to_allocate;
  logic [2:0]      allocated;
  logic [2:0]      requested;
  logic [2:0]      returned;
  logic [3:0][3:0] entries;
  logic [3:0][1:0] ports;
  logic            all_returned;
  logic            miss_failed;

  assign allocate = active & (to_allocate != 4'd0);
  assign allocate_port = to_allocate[0] ? 2'd0 : (to_allocate[1] ? 2'd1 : (to_allocate[2] ? 2'd2 : 2'd3));
  assign all_returned = active & ~resume & (to_allocate == 4'd0) & (returned == allocated);

  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
      resume <= 1'b0;
    end else begin
      active <= (waiting & ~active) | (active & ~resume);
      resume <= all_returned;
    end
  end

  always_ff @(posedge clk) begin
    if (~active) begin
      to_allocate <= missing;
      allocated <= 3'd0;
    end else if (allocate) begin
      to_allocate[allocate_port] <= 1'b0;
      entries[allocated[1:0]] <= allocate_entry;
      ports[allocated[1:0]] <= allocate_port;
      allocated <= allocated + 3'd1;
    end
  end

  // form the burst address in two steps
  logic        port_valid;
  logic        offset_valid;
  logic        address_load;
  logic [1:0]  address_port;
  logic [21:0] address_base;
  logic [13:0] address_offset;
  logic [12:0] tile_index;

  assign address_load = active & ~port_valid & ~offset_valid & ~m_axi_arvalid & (requested != allocated);
  assign tile_index = 13'(tile_y[address_port[1]] * width_tiles) + 13'(tile_x[address_port[0]]);

  always_ff @(posedge clk) begin
    if (reset) begin
      port_valid <= 1'b0;
      offset_valid <= 1'b0;
      m_axi_arvalid <= 1'b0;
    end else begin
      port_valid <= address_load;
      offset_valid <= port_valid;
      m_axi_arvalid <= offset_valid | (m_axi_arvalid & ~m_axi_arready);
    end
  end

  always_ff @(posedge clk) begin
    if (~active) begin
      requested <= 3'd0;
    end else if (address_load) begin
      requested <= requested + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (address_load) begin
      address_port <= ports[requested[1:0]];
    end
    if (port_valid) begin
      address_base <= camera_base[camera];
      address_offset <= {tile_index, pass};
    end
    if (offset_valid) begin
      m_axi_araddr <= {address_base + 22'(address_offset), 10'd0};
    end
  end

  // register the read data channel
  logic       beat_valid;
  logic       ready_seen;
  logic       beat_response;
  logic       beat_last;
  logic       beat_clock;

  always_ff @(posedge clk) begin
    if (reset) begin
      m_axi_rready <= 1'b0;
      beat_valid <= 1'b0;
      ready_seen <= 1'b0;
    end else begin
      m_axi_rready <= 1'b1;
      beat_valid <= m_axi_rvalid;
      ready_seen <= m_axi_rready;
    end
  end

  bevp_clock_gate u_beat_gate (
    .clk(clk),
    .enable(active),
    .test_enable(scan_en),
    .gated_clock(beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    beat_data <= m_axi_rdata;
    beat_response <= m_axi_rresp[1];
    beat_last <= m_axi_rlast;
  end

  // Write each beat into its banks. A burst with an error response on any
  // beat ends with its entry still invalid.
  logic beat_taken;
  logic beat_error;
  logic burst_failed;

  assign beat_taken = beat_valid & ready_seen;
  assign beat_error = beat_response;
  assign beat_write = beat_taken;
  assign beat_entry = entries[returned[1:0]];
  assign burst_done = beat_taken & beat_last;
  assign burst_entry = beat_entry;
  assign burst_ok = ~burst_failed & ~beat_error;

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_index <= 5'd0;
      burst_failed <= 1'b0;
    end else if (beat_taken) begin
      beat_index <= beat_last ? 5'd0 : beat_index + 5'd1;
      burst_failed <= ~beat_last & (burst_failed | beat_error);
    end
  end

  always_ff @(posedge clk) begin
    if (~active) begin
      returned <= 3'd0;
      miss_failed <= 1'b0;
    end else if (burst_done) begin
      returned <= returned + 3'd1;
      miss_failed <= miss_failed | ~burst_ok;
    end
  end

  assign resume_error = miss_failed;

  // Raise the error event on every failed burst, so that a failure after a
  // write-one-to-clear of ERROR or a cfg_rst_n alone sets ERROR again. A
  // burst takes 32 beats, so the toggle changes at most once in 32 cycles and
  // the register file, which follows it on every cfg_clk edge, sees each one.
  always_ff @(posedge clk) begin
    if (reset) begin
      error_toggle <= 1'b0;
      fills_done <= 16'd0;
    end else begin
      error_toggle <= error_toggle ^ (burst_done & ~burst_ok);
      if (job_start) begin
        fills_done <= 16'd0;
      end else if (burst_done) begin
        fills_done <= fills_done + 16'd1;
      end
    end
  end

endmodule
