// Bainbridge-BEVP voxel pooler

module bevp
  import bevp_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  input  logic [7:0]   s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [7:0]   s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic         cfg_irq,

  output logic [31:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic [2:0]   m_axi_arsize,
  output logic [1:0]   m_axi_arburst,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  input  logic [255:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,

  output logic [255:0] m_axis_tdata,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic         m_axis_tlast,
  output logic         m_axis_tuser
);

  // The flow stitches the scan chains.
  assign scan_out = 8'd0;

  // 32-beat INCR bursts of 32 bytes
  assign m_axi_arlen = 8'd31;
  assign m_axi_arsize = 3'd5;
  assign m_axi_arburst = 2'd1;

  // resets
  logic core_reset;
  logic config_reset;

  bevp_reset_sync u_core_reset (
    .clk(clk),
    .reset_n(rst_n),
    .reset(core_reset)
  );

  bevp_reset_sync u_config_reset (
    .clk(cfg_clk),
    .reset_n(cfg_rst_n),
    .reset(config_reset)
  );

  // Stall stages 1 to 6 while a miss waits. The gate stays open in reset so
  // that the synchronous reset reaches the front.
  logic waiting;
  logic resume;
  logic front_clock;

  bevp_clock_gate u_front_gate (
    .clk(clk),
    .enable(~waiting | core_reset),
    .test_enable(scan_en),
    .gated_clock(front_clock)
  );

  // register file
  logic [3:0]       slices_setting;
  logic [15:0]      tiles_setting;
  logic [6:0]       width_setting;
  logic [6:0]       height_setting;
  logic [5:0][21:0] camera_base_setting;
  logic [215:0]     staged_coefficients;
  logic [5:0]       commit_entry;
  logic [19:0]      descriptor;
  logic             start_toggle;
  logic             commit_toggle;
  logic             descriptor_toggle;
  logic             start_copy;
  logic             commit_copy;
  logic             descriptor_copy;
  logic             busy;
  logic             done_toggle;
  logic             error_toggle;
  logic [15:0]      tiles_done;
  logic [15:0]      fills_done;

  bevp_cfg u_cfg (
    .cfg_clk(cfg_clk),
    .reset(config_reset),
    .core_reset(core_reset),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .cfg_irq(cfg_irq),
    .slices(slices_setting),
    .tiles(tiles_setting),
    .width_tiles(width_setting),
    .height_tiles(height_setting),
    .camera_base(camera_base_setting),
    .coefficients(staged_coefficients),
    .commit_entry(commit_entry),
    .descriptor(descriptor),
    .start_toggle(start_toggle),
    .commit_toggle(commit_toggle),
    .descriptor_toggle(descriptor_toggle),
    .start_copy(start_copy),
    .commit_copy(commit_copy),
    .descriptor_copy(descriptor_copy),
    .busy(busy),
    .done_toggle(done_toggle),
    .error_toggle(error_toggle),
    .tiles_done(tiles_done),
    .fills_done(fills_done)
  );

  // stage 1: sequencer
  logic             job_start;
  logic [6:0]       width_tiles;
  logic [6:0]       height_tiles;
  logic [5:0][21:0] camera_base;
  logic             hold;
  logic [1:0]       buffer_free;
  logic             claim;
  logic             claim_buffer;
  logic             tile_taken;
  logic             issue_valid;
  logic [2:0]       issue_camera;
  logic [2:0]       issue_slice;
  logic [5:0]       issue_cell;
  logic             issue_pass;
  logic             issue_first;
  logic             issue_last;
  logic             issue_buffer;
  logic             issue_tile_last;
  logic [9:0]       issue_cell_x;
  logic [9:0]       issue_cell_y;

  bevp_seq u_seq (
    .clk(clk),
    .front_clock(front_clock),
    .reset(core_reset),
    .config_reset(config_reset),
    .advance(~waiting),
    .start_toggle(start_toggle),
    .start_copy(start_copy),
    .descriptor_toggle(descriptor_toggle),
    .descriptor_copy(descriptor_copy),
    .descriptor(descriptor),
    .slices_setting(slices_setting),
    .tiles_setting(tiles_setting),
    .width_setting(width_setting),
    .height_setting(height_setting),
    .camera_base_setting(camera_base_setting),
    .job_start(job_start),
    .width_tiles(width_tiles),
    .height_tiles(height_tiles),
    .camera_base(camera_base),
    .busy(busy),
    .done_toggle(done_toggle),
    .tiles_done(tiles_done),
    .hold(hold),
    .buffer_free(buffer_free),
    .claim(claim),
    .claim_buffer(claim_buffer),
    .tile_taken(tile_taken),
    .issue_valid(issue_valid),
    .issue_camera(issue_camera),
    .issue_slice(issue_slice),
    .issue_cell(issue_cell),
    .issue_pass(issue_pass),
    .issue_first(issue_first),
    .issue_last(issue_last),
    .issue_buffer(issue_buffer),
    .issue_tile_last(issue_tile_last),
    .issue_cell_x(issue_cell_x),
    .issue_cell_y(issue_cell_y)
  );

  // Side band of a sample through the front: camera and pass for the tags,
  // the rest for pooling.
  localparam int POOL_SIDE_WIDTH = 10;
  localparam int SIDE_WIDTH = POOL_SIDE_WIDTH + 4;

  logic [SIDE_WIDTH-1:0] issue_side;

  assign issue_side = {issue_camera, issue_pass, issue_tile_last, issue_buffer, issue_last, issue_first, issue_cell};

  // stage 2: homography table
  logic                  table_valid;
  logic [SIDE_WIDTH-1:0] table_side;
  logic [215:0]          table_coefficients;
  logic [9:0]            table_cell_x;
  logic [9:0]            table_cell_y;

  bevp_hom_table #(
    .SIDE_WIDTH(SIDE_WIDTH)
  ) u_hom_table (
    .clk(clk),
    .front_clock(front_clock),
    .reset(core_reset),
    .config_reset(config_reset),
    .scan_en(scan_en),
    .waiting(waiting),
    .resume(resume),
    .commit_toggle(commit_toggle),
    .commit_copy(commit_copy),
    .commit_entry(commit_entry),
    .commit_coefficients(staged_coefficients),
    .hold(hold),
    .in_valid(issue_valid),
    .in_entry({issue_camera, issue_slice}),
    .in_side(issue_side),
    .in_cell_x(issue_cell_x),
    .in_cell_y(issue_cell_y),
    .out_valid(table_valid),
    .out_side(table_side),
    .out_coefficients(table_coefficients),
    .out_cell_x(table_cell_x),
    .out_cell_y(table_cell_y)
  );

  // stages 3 and 4: projection
  logic                  projected_valid;
  logic [SIDE_WIDTH-1:0] projected_side;
  logic                  projected_sample_valid;
  logic [8:0]            projected_x0;
  logic [8:0]            projected_y0;
  logic [5:0]            projected_fx;
  logic [5:0]            projected_fy;

  bevp_proj #(
    .SIDE_WIDTH(SIDE_WIDTH)
  ) u_proj (
    .clk(front_clock),
    .reset(core_reset),
    .in_valid(table_valid),
    .in_side(table_side),
    .in_coefficients(table_coefficients),
    .in_cell_x(table_cell_x),
    .in_cell_y(table_cell_y),
    .width_tiles(width_tiles),
    .height_tiles(height_tiles),
    .out_valid(projected_valid),
    .out_side(projected_side),
    .out_sample_valid(projected_sample_valid),
    .out_x0(projected_x0),
    .out_y0(projected_y0),
    .out_fx(projected_fx),
    .out_fy(projected_fy)
  );

  // stages 5 and 6: tag lookup and miss
  logic                       stage6_valid;
  logic                       stage6_sample_valid;
  logic [POOL_SIDE_WIDTH-1:0] stage6_side;
  logic                       stage6_pass;
  logic [2:0]                 stage6_camera;
  logic [2:0]                 stage6_x0_low;
  logic [2:0]                 stage6_y0_low;
  logic [5:0]                 stage6_fx;
  logic [5:0]                 stage6_fy;
  logic [3:0][3:0]            stage6_entries;
  logic [3:0]                 stage6_missing;
  logic [1:0][5:0]            stage6_tile_x;
  logic [1:0][5:0]            stage6_tile_y;
  logic                       allocate;
  logic [1:0]                 allocate_port;
  logic [3:0]                 allocate_entry;
  logic                       burst_done;
  logic [3:0]                 burst_entry;
  logic                       burst_ok;
  logic                       resume_error;

  bevp_tags #(
    .SIDE_WIDTH(POOL_SIDE_WIDTH)
  ) u_tags (
    .clk(clk),
    .front_clock(front_clock),
    .reset(core_reset),
    .job_start(job_start),
    .in_valid(projected_valid),
    .in_sample_valid(projected_sample_valid),
    .in_side(projected_side[POOL_SIDE_WIDTH-1:0]),
    .in_camera(projected_side[SIDE_WIDTH-1 -: 3]),
    .in_pass(projected_side[POOL_SIDE_WIDTH]),
    .in_x0(projected_x0),
    .in_y0(projected_y0),
    .in_fx(projected_fx),
    .in_fy(projected_fy),
    .allocate(allocate),
    .allocate_port(allocate_port),
    .allocate_entry(allocate_entry),
    .burst_done(burst_done),
    .burst_entry(burst_entry),
    .burst_ok(burst_ok),
    .resume(resume),
    .resume_error(resume_error),
    .waiting(waiting),
    .out_valid(stage6_valid),
    .out_sample_valid(stage6_sample_valid),
    .out_side(stage6_side),
    .out_pass(stage6_pass),
    .out_camera(stage6_camera),
    .out_x0_low(stage6_x0_low),
    .out_y0_low(stage6_y0_low),
    .out_fx(stage6_fx),
    .out_fy(stage6_fy),
    .out_entries(stage6_entries),
    .out_missing(stage6_missing),
    .out_tile_x(stage6_tile_x),
    .out_tile_y(stage6_tile_y)
  );

  // tile fills
  logic         beat_write;
  logic [3:0]   beat_entry;
  logic [4:0]   beat_index;
  logic [255:0] beat_data;

  bevp_fill u_fill (
    .clk(clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .job_start(job_start),
    .width_tiles(width_tiles),
    .camera_base(camera_base),
    .waiting(waiting),
    .missing(stage6_missing),
    .camera(stage6_camera),
    .pass(stage6_pass),
    .tile_x(stage6_tile_x),
    .tile_y(stage6_tile_y),
    .allocate(allocate),
    .allocate_port(allocate_port),
    .allocate_entry(allocate_entry),
    .burst_done(burst_done),
    .burst_entry(burst_entry),
    .burst_ok(burst_ok),
    .resume(resume),
    .resume_error(resume_error),
    .beat_write(beat_write),
    .beat_entry(beat_entry),
    .beat_index(beat_index),
    .beat_data(beat_data),
    .m_axi_araddr(m_axi_araddr),
    .m_axi_arvalid(m_axi_arvalid),
    .m_axi_arready(m_axi_arready),
    .m_axi_rdata(m_axi_rdata),
    .m_axi_rresp(m_axi_rresp),
    .m_axi_rlast(m_axi_rlast),
    .m_axi_rvalid(m_axi_rvalid),
    .m_axi_rready(m_axi_rready),
    .error_toggle(error_toggle),
    .fills_done(fills_done)
  );

  // stage 6: bank read, stage 7: bank data register
  logic              bank_read;
  logic [3:0][127:0] bank_data;

  assign bank_read = stage6_valid & stage6_sample_valid & ~waiting;

  bevp_banks u_banks (
    .clk(clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .read(bank_read),
    .read_entries(stage6_entries),
    .x0_low(stage6_x0_low),
    .y0_low(stage6_y0_low),
    .write(beat_write),
    .write_entry(beat_entry),
    .write_beat(beat_index),
    .write_data(beat_data),
    .bank_data(bank_data)
  );

  // Carry the side band from stage 6 to the pooling inputs: one cycle for the
  // SRAM, one for the bank data register, then the interpolation.
  localparam int POOL_DELAY = INTERP_LATENCY + 2;

  logic [POOL_DELAY-1:0]      band_valid;
  logic [POOL_DELAY-1:0]      band_sample_valid;
  logic [POOL_SIDE_WIDTH:0]   band_side [POOL_DELAY];
  logic [1:0][5:0]            band_fx;
  logic [1:0][5:0]            band_fy;
  logic [1:0][1:0]            band_odd;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      band_valid <= '0;
    end else begin
      band_valid <= {band_valid[POOL_DELAY-2:0], stage6_valid & ~waiting};
    end
  end

  always_ff @(posedge clk) begin
    band_sample_valid <= {band_sample_valid[POOL_DELAY-2:0], stage6_sample_valid};
    band_side[0] <= {stage6_pass, stage6_side};
    for (int stage = 1; stage < POOL_DELAY; stage++) begin
      band_side[stage] <= band_side[stage - 1];
    end
    band_fx <= {band_fx[0], stage6_fx};
    band_fy <= {band_fy[0], stage6_fy};
    band_odd <= {band_odd[0], stage6_y0_low[0], stage6_x0_low[0]};
  end

  // crossbar
  logic [LANES-1:0][7:0] p00;
  logic [LANES-1:0][7:0] p01;
  logic [LANES-1:0][7:0] p10;
  logic [LANES-1:0][7:0] p11;

  bevp_xbar u_xbar (
    .bank_data(bank_data),
    .x_odd(band_odd[1][0]),
    .y_odd(band_odd[1][1]),
    .p00(p00),
    .p01(p01),
    .p10(p10),
    .p11(p11)
  );

  // stage 8 inputs
  logic       pool_valid;
  logic       pool_sample_valid;
  logic       pool_pass;
  logic       pool_tile_last;
  logic       pool_buffer;
  logic       pool_last;
  logic       pool_first;
  logic [5:0] pool_cell;

  assign pool_valid = band_valid[POOL_DELAY-1];
  assign pool_sample_valid = band_sample_valid[POOL_DELAY-1];
  assign {pool_pass, pool_tile_last, pool_buffer, pool_last, pool_first, pool_cell} = band_side[POOL_DELAY-1];

  // interpolation and pooling lanes
  logic [LANES-1:0]       interp_valid;
  logic [LANES-1:0][11:0] lane_value;
  logic [LANES-1:0]       lane_valid;
  logic [16:0]            final_recip;
  logic [127:0]           lane_max;
  logic [127:0]           lane_mean;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    bevp_interp_lane u_interp (
      .clk(clk),
      .reset(core_reset),
      .scan_en(scan_en),
      .in_valid(band_valid[1]),
      .in_p00(p00[lane]),
      .in_p01(p01[lane]),
      .in_p10(p10[lane]),
      .in_p11(p11[lane]),
      .in_fx(band_fx[1]),
      .in_fy(band_fy[1]),
      .out_valid(interp_valid[lane]),
      .out_value(lane_value[lane])
    );

    bevp_pool_lane u_pool (
      .clk(clk),
      .reset(core_reset),
      .scan_en(scan_en),
      .in_valid(pool_valid),
      .in_sample_valid(pool_sample_valid),
      .in_first(pool_first),
      .in_last(pool_last),
      .in_value(lane_value[lane]),
      .final_recip(final_recip),
      .out_valid(lane_valid[lane]),
      .out_max(lane_max[8 * lane +: 8]),
      .out_mean(lane_mean[8 * lane +: 8])
    );
  end

  // Check that fill beats come only while stage 6 holds no reading sample,
  // and that the lanes' own valid bits follow the side band. The checks start
  // after a reset, because the synchronizer output is unknown at first.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    checks_armed <= checks_armed | core_reset;
    if (checks_armed & ~core_reset) begin
      assert (~(bank_read & beat_write));
      assert (interp_valid == {LANES{pool_valid}});
      assert (lane_valid == {LANES{lane_valid[0]}});
    end
  end

  // pooling control
  logic         write_enable;
  logic         write_buffer;
  logic [7:0]   write_address;
  logic [127:0] write_data;
  logic         tile_written;
  logic         tile_written_buffer;

  bevp_pool_ctrl u_pool_ctrl (
    .clk(clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .in_valid(pool_valid),
    .in_sample_valid(pool_sample_valid),
    .in_first(pool_first),
    .in_last(pool_last),
    .in_cell(pool_cell),
    .in_pass(pool_pass),
    .in_buffer(pool_buffer),
    .in_tile_last(pool_tile_last),
    .final_recip(final_recip),
    .lanes_valid(lane_valid[0]),
    .lane_max(lane_max),
    .lane_mean(lane_mean),
    .write_enable(write_enable),
    .write_buffer(write_buffer),
    .write_address(write_address),
    .write_data(write_data),
    .tile_written(tile_written),
    .tile_written_buffer(tile_written_buffer)
  );

  // output buffers and stream
  bevp_outbuf u_outbuf (
    .clk(clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .claim(claim),
    .claim_buffer(claim_buffer),
    .buffer_free(buffer_free),
    .write_enable(write_enable),
    .write_buffer(write_buffer),
    .write_address(write_address),
    .write_data(write_data),
    .tile_written(tile_written),
    .tile_written_buffer(tile_written_buffer),
    .tile_taken(tile_taken),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser)
  );

endmodule
