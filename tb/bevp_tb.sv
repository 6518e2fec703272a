// BEVP top-level testbench

module bevp_tb;

  import bevp_model_pkg::*;
  import bevp_tb_pkg::*;
  import bevp_bench_pkg::*;
  import bevp_runs_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // Ports
  bevp_tb_if bus ();
  wire clk = bus.clk;
  wire cfg_clk = bus.cfg_clk;
  wire rst_n = bus.rst_n;
  wire cfg_rst_n = bus.cfg_rst_n;
  logic scan_en = 0;
  logic [7:0] scan_in = 0;
  wire [7:0] scan_out;

  logic [7:0] s_axil_awaddr = 0;
  logic s_axil_awvalid = 0;
  wire s_axil_awready;
  logic [31:0] s_axil_wdata = 0;
  logic [3:0] s_axil_wstrb = 0;
  logic s_axil_wvalid = 0;
  wire s_axil_wready;
  wire [1:0] s_axil_bresp;
  wire s_axil_bvalid;
  logic s_axil_bready = 0;
  logic [7:0] s_axil_araddr = 0;
  logic s_axil_arvalid = 0;
  wire s_axil_arready;
  wire [31:0] s_axil_rdata;
  wire [1:0] s_axil_rresp;
  wire s_axil_rvalid;
  logic s_axil_rready = 0;
  wire cfg_irq;
  assign bus.cfg_irq = cfg_irq;

  wire [31:0] m_axi_araddr;
  wire [7:0] m_axi_arlen;
  wire [2:0] m_axi_arsize;
  wire [1:0] m_axi_arburst;
  wire m_axi_arvalid;
  logic m_axi_arready = 0;
  logic [255:0] m_axi_rdata = 0;
  logic [1:0] m_axi_rresp = 0;
  logic m_axi_rlast = 0;
  logic m_axi_rvalid = 0;
  wire m_axi_rready;

  wire [255:0] m_axis_tdata;
  wire m_axis_tvalid;
  logic m_axis_tready = 0;
  wire m_axis_tlast;
  wire m_axis_tuser;

  bevp dut (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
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
    .m_axi_araddr(m_axi_araddr),
    .m_axi_arlen(m_axi_arlen),
    .m_axi_arsize(m_axi_arsize),
    .m_axi_arburst(m_axi_arburst),
    .m_axi_arvalid(m_axi_arvalid),
    .m_axi_arready(m_axi_arready),
    .m_axi_rdata(m_axi_rdata),
    .m_axi_rresp(m_axi_rresp),
    .m_axi_rlast(m_axi_rlast),
    .m_axi_rvalid(m_axi_rvalid),
    .m_axi_rready(m_axi_rready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser)
  );

  bevp_runs env;

  // Clocks: cfg_clk rises with every second rising edge of clk
  real period_ns = 0.943;
  real low_ns;
  real high_ns;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    low_ns = real'($rtoi(period_ns * 1000.0 + 0.5) / 2) / 1000.0;
    high_ns = real'($rtoi(period_ns * 1000.0 + 0.5)) / 1000.0 - low_ns;
    env = new(bus);
    env.period_ns = period_ns;
    env.low_ns = low_ns;
    fork
      env.run();
    join_none
    forever begin
      #(low_ns);
      bus.clk = 1;
      bus.cfg_clk = ~bus.cfg_clk;
      #(high_ns);
      bus.clk = 0;
    end
  end

  // Cycle and reset-window counters. The bench reads copies taken at the
  // falling edge of clk, so every rising edge sees the values from before it.
  longint cycle = 0;
  longint cfg_cycle = 0;
  int core_low_edges = 0;
  int core_high_edges = 100;
  int cfg_low_edges = 0;
  int cfg_high_edges = 100;

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(posedge cfg_clk)
    cfg_cycle <= cfg_cycle + 1;

  always @(posedge clk)
    if (!rst_n) begin
      core_low_edges <= core_low_edges + 1;
      core_high_edges <= 0;
    end else begin
      core_high_edges <= core_high_edges + 1;
      if (core_high_edges > 8)
        core_low_edges <= 0;
    end

  always @(posedge cfg_clk)
    if (!cfg_rst_n) begin
      cfg_low_edges <= cfg_low_edges + 1;
      cfg_high_edges <= 0;
    end else begin
      cfg_high_edges <= cfg_high_edges + 1;
      if (cfg_high_edges > 8)
        cfg_low_edges <= 0;
    end

  // Outputs are judged only once each domain has been in reset
  bit core_judged = 0;
  bit cfg_judged = 0;

  always @(posedge clk)
    if (core_low_edges >= 4)
      core_judged <= 1;

  always @(posedge cfg_clk)
    if (cfg_low_edges >= 4)
      cfg_judged <= 1;

  always @(negedge clk) begin
    env.cycle = cycle;
    env.cfg_cycle = cfg_cycle;
    env.core_low_edges = core_low_edges;
    env.core_high_edges = core_high_edges;
    env.cfg_low_edges = cfg_low_edges;
    env.cfg_high_edges = cfg_high_edges;
    if (cycle > env.watchdog_cycles) begin
      env.fail($sformatf("watchdog: %s did not finish within %0d cycles", env.test_name,
                         env.watchdog_cycles));
      env.finish_run();
    end
  end

  //--------------------------------------------------------------------------
  // AXI4-Lite manager

  write_request_t current_write;
  bit write_active = 0;
  bit address_sent = 0;
  bit data_sent = 0;
  int address_wait = 0;
  int data_wait = 0;
  read_request_t current_read;
  bit read_active = 0;
  int read_wait = 0;
  int read_waiting = -1;
  logic bvalid_held = 0;
  logic [1:0] bresp_held = 0;
  logic rvalid_held = 0;
  logic [33:0] rpayload_held = 0;

  always @(posedge cfg_clk) begin

    // Address and data phases
    if (write_active) begin
      if (s_axil_awvalid && s_axil_awready) begin
        s_axil_awvalid <= 0;
        address_sent = 1;
      end
      if (s_axil_wvalid && s_axil_wready) begin
        s_axil_wvalid <= 0;
        data_sent = 1;
      end
      if (address_sent && data_sent) begin
        env.written_tags.push_back(current_write.tag);
        env.write_taken_cycle[current_write.tag] = env.cfg_cycle;
        write_active = 0;
      end
    end
    if (cfg_judged && s_axil_awready != s_axil_wready)
      env.fail("AXI4-Lite awready and wready differ");
    if (cfg_judged && s_axil_awready && !(s_axil_awvalid && s_axil_wvalid))
      env.fail("AXI4-Lite awready and wready high without a valid address and data");

    // Next write: one at a time unless the request is eager
    if (!write_active && env.write_requests.size() > 0
        && (env.write_requests[0].eager || env.written_tags.size() == 0)) begin
      current_write = env.write_requests.pop_front();
      write_active = 1;
      address_sent = 0;
      data_sent = 0;
      address_wait = env.rng.range(0, env.valid_delay_max);
      data_wait = env.rng.range(0, env.valid_delay_max);
    end
    if (write_active && !address_sent && !s_axil_awvalid) begin
      if (address_wait == 0) begin
        s_axil_awvalid <= 1;
        s_axil_awaddr <= current_write.address;
      end else begin
        address_wait--;
      end
    end
    if (write_active && !data_sent && !s_axil_wvalid) begin
      if (data_wait == 0) begin
        s_axil_wvalid <= 1;
        s_axil_wdata <= current_write.data;
        s_axil_wstrb <= current_write.strb;
      end else begin
        data_wait--;
      end
    end

    // Write responses, in order
    if (bvalid_held && !s_axil_bvalid)
      if (cfg_rst_n && !env.cfg_in_reset())
        env.fail("AXI4-Lite bvalid dropped before bready");
    if (cfg_judged && bvalid_held && s_axil_bvalid && s_axil_bresp != bresp_held)
      env.fail("AXI4-Lite bresp changed while bvalid waited");
    if (cfg_judged && s_axil_bvalid && s_axil_bready) begin
      if (env.written_tags.size() == 0) begin
        env.fail("AXI4-Lite write response without a write");
      end else begin
        env.write_response[env.written_tags.pop_front()] = s_axil_bresp;
      end
    end
    bvalid_held <= s_axil_bvalid && !s_axil_bready;
    bresp_held <= s_axil_bresp;
    s_axil_bready <= env.rng.chance(env.response_ready_percent);

    // Read address phase, one read at a time
    if (read_active && s_axil_arvalid && s_axil_arready) begin
      s_axil_arvalid <= 0;
      read_active = 0;
      read_waiting = current_read.tag;
      env.read_taken_cycle[current_read.tag] = env.cfg_cycle;
    end
    if (!read_active && read_waiting < 0 && env.read_requests.size() > 0) begin
      current_read = env.read_requests.pop_front();
      read_active = 1;
      read_wait = env.rng.range(0, env.valid_delay_max);
    end
    if (read_active && !s_axil_arvalid) begin
      if (read_wait == 0) begin
        s_axil_arvalid <= 1;
        s_axil_araddr <= current_read.address;
      end else begin
        read_wait--;
      end
    end

    // Read data
    if (rvalid_held && !s_axil_rvalid)
      if (cfg_rst_n && !env.cfg_in_reset())
        env.fail("AXI4-Lite rvalid dropped before rready");
    if (cfg_judged && rvalid_held && s_axil_rvalid && {s_axil_rresp, s_axil_rdata} != rpayload_held)
      env.fail("AXI4-Lite rdata or rresp changed while rvalid waited");
    if (cfg_judged && s_axil_rvalid && s_axil_rready) begin
      if (read_waiting < 0) begin
        env.fail("AXI4-Lite read data without a read");
      end else begin
        env.read_response[read_waiting] = s_axil_rresp;
        env.read_data[read_waiting] = s_axil_rdata;
        read_waiting = -1;
      end
    end
    rvalid_held <= s_axil_rvalid && !s_axil_rready;
    rpayload_held <= {s_axil_rresp, s_axil_rdata};
    s_axil_rready <= env.rng.chance(env.response_ready_percent);

    // Nothing is accepted or answered while the domain is in reset
    if (env.cfg_in_reset() && (s_axil_awready || s_axil_wready || s_axil_arready
                           || s_axil_bvalid || s_axil_rvalid))
      env.fail("AXI4-Lite port active while cfg_clk domain is in reset");

    // A reset loses the writes and reads in flight
    if (!cfg_rst_n) begin
      while (env.written_tags.size() > 0)
        env.write_response[env.written_tags.pop_front()] = LOST;
      if (read_waiting >= 0) begin
        env.read_response[read_waiting] = LOST;
        env.read_data[read_waiting] = 0;
        read_waiting = -1;
      end
    end
  end

  //--------------------------------------------------------------------------
  // AXI4 read subordinate

  bit trace = $test$plusargs("trace");
  logic arvalid_held = 0;
  logic [44:0] ar_payload_held = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      env.bursts.delete();
      m_axi_arready <= 0;
      m_axi_rvalid <= 0;
      m_axi_rlast <= 0;
      arvalid_held <= 0;
    end else begin

      // Address channel
      if (arvalid_held && (!m_axi_arvalid
                           || {m_axi_araddr, m_axi_arlen, m_axi_arsize, m_axi_arburst}
                              != ar_payload_held))
        if (!env.core_in_reset())
          env.fail("AXI4 arvalid or its payload changed before arready");
      if (core_judged && m_axi_arvalid && m_axi_arready) begin
        longint unsigned address;
        address = longint'(m_axi_araddr);
        if (m_axi_arlen != 31 || m_axi_arsize != 5 || m_axi_arburst != 1)
          env.fail($sformatf("AXI4 burst 0x%08h: arlen %0d arsize %0d arburst %0d", address,
                         m_axi_arlen, m_axi_arsize, m_axi_arburst));
        if (address[9:0] != 0)
          env.fail($sformatf("AXI4 burst address 0x%08h not 1 KiB aligned", address));
        if (!env.job.active)
          env.fail($sformatf("AXI4 burst 0x%08h outside a job", address));
        else if (!env.inside_maps(address))
          env.fail($sformatf("AXI4 burst 0x%08h outside the maps of the job", address));
        if (env.memory.fetch_fails(address))
          env.job.error_bursts++;
        if (trace)
          $display("[%0d] burst 0x%08h", env.cycle, address);
        env.bursts.push_back('{address, 0, env.cycle + env.rng.range(env.latency_min, env.latency_max)});
        env.fills_requested++;
        if (env.bursts.size() > env.outstanding_peak)
          env.outstanding_peak = env.bursts.size();
        if (env.bursts.size() > 4)
          env.fail($sformatf("AXI4 manager has %0d bursts outstanding", env.bursts.size()));
      end
      arvalid_held <= m_axi_arvalid && !m_axi_arready;
      ar_payload_held <= {m_axi_araddr, m_axi_arlen, m_axi_arsize, m_axi_arburst};
      m_axi_arready <= env.rng.chance(env.address_ready_percent);

      // Data channel, env.bursts in order
      if (m_axi_rvalid && m_axi_rready) begin
        env.bursts[0].beat++;
        if (env.bursts[0].beat == 32) begin
          void'(env.bursts.pop_front());
          env.fills_completed++;
        end
      end
      if (!(m_axi_rvalid && !m_axi_rready)) begin
        if (env.bursts.size() > 0 && env.cycle >= env.bursts[0].ready_cycle && !env.rng.chance(env.beat_gap_percent)) begin
          longint unsigned address;
          int beat;
          address = env.bursts[0].address;
          beat = env.bursts[0].beat;
          m_axi_rvalid <= 1;
          m_axi_rlast <= beat == 31;
          if (env.memory.error_beat.exists(address) && env.memory.error_beat[address] == beat) begin
            m_axi_rresp <= env.memory.error_code[address];
            m_axi_rdata <= {8{32'hDEAD_BEEF}};
          end else begin
            m_axi_rresp <= OKAY;
            m_axi_rdata <= env.memory.read_beat(address + longint'(beat) * 32);
          end
        end else begin
          m_axi_rvalid <= 0;
          m_axi_rlast <= 0;
        end
      end
    end

    if (env.core_in_reset() && (m_axi_arvalid || m_axi_rready))
      env.fail("AXI4 arvalid or rready high while the clk domain is in reset");
  end

  //--------------------------------------------------------------------------
  // AXI4-Stream sink

  int stretch_left = 0;
  logic stretch_level = 1;
  logic tvalid_held = 0;
  logic [257:0] stream_payload_held = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      m_axis_tready <= 0;
      tvalid_held <= 0;
      env.in_tile = 0;
      env.job.active = 0;
      env.candidate_kind = CANDIDATE_NONE;
      env.descriptor_queue.delete();
    end else begin
      if (tvalid_held && (!m_axis_tvalid
                          || {m_axis_tdata, m_axis_tlast, m_axis_tuser} != stream_payload_held))
        if (!env.core_in_reset())
          env.fail("AXI4-Stream tvalid or payload changed before tready");
      if (m_axis_tvalid && m_axis_tready)
        env.take_beat(m_axis_tdata, m_axis_tlast, m_axis_tuser);
      tvalid_held <= m_axis_tvalid && !m_axis_tready;
      stream_payload_held <= {m_axis_tdata, m_axis_tlast, m_axis_tuser};

      // Back-pressure
      case (env.ready_mode)
        READY_ALWAYS:
          m_axis_tready <= 1;
        READY_RANDOM:
          m_axis_tready <= env.rng.chance(env.ready_percent);
        READY_STRETCHES: begin
          if (stretch_left == 0) begin
            stretch_level = !stretch_level;
            stretch_left = stretch_level ? env.rng.range(20, 300) : env.rng.range(100, 2500);
          end
          stretch_left--;
          m_axis_tready <= stretch_level && env.rng.chance(env.ready_percent);
        end
      endcase
    end

    if (env.core_in_reset() && m_axis_tvalid)
      env.fail("AXI4-Stream tvalid high while the clk domain is in reset");
  end

endmodule
