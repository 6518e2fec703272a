// BEVP four-state reset check

`timescale 1ns / 1ps

module xcheck_tb;

  localparam real PERIOD_NS = 0.943;
  localparam int IDLE_CYCLES = 16;

  reg clk = 1'b0;
  reg cfg_clk = 1'b0;
  reg rst_n = 1'b0;
  reg cfg_rst_n = 1'b0;

  wire [7:0] scan_out;
  wire s_axil_awready;
  wire s_axil_wready;
  wire [1:0] s_axil_bresp;
  wire s_axil_bvalid;
  wire s_axil_arready;
  wire [31:0] s_axil_rdata;
  wire [1:0] s_axil_rresp;
  wire s_axil_rvalid;
  wire cfg_irq;
  wire [31:0] m_axi_araddr;
  wire [7:0] m_axi_arlen;
  wire [2:0] m_axi_arsize;
  wire [1:0] m_axi_arburst;
  wire m_axi_arvalid;
  wire m_axi_rready;
  wire [255:0] m_axis_tdata;
  wire m_axis_tvalid;
  wire m_axis_tlast;
  wire m_axis_tuser;

  // Every input idle, scan off
  bevp dut (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out),
    .s_axil_awaddr(8'd0),
    .s_axil_awvalid(1'b0),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(32'd0),
    .s_axil_wstrb(4'd0),
    .s_axil_wvalid(1'b0),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(1'b0),
    .s_axil_araddr(8'd0),
    .s_axil_arvalid(1'b0),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(1'b0),
    .cfg_irq(cfg_irq),
    .m_axi_araddr(m_axi_araddr),
    .m_axi_arlen(m_axi_arlen),
    .m_axi_arsize(m_axi_arsize),
    .m_axi_arburst(m_axi_arburst),
    .m_axi_arvalid(m_axi_arvalid),
    .m_axi_arready(1'b0),
    .m_axi_rdata(256'd0),
    .m_axi_rresp(2'd0),
    .m_axi_rlast(1'b0),
    .m_axi_rvalid(1'b0),
    .m_axi_rready(m_axi_rready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(1'b0),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser)
  );

  // Clocks with coinciding rising edges
  always begin
    #(PERIOD_NS / 2.0);
    clk = 1'b1;
    cfg_clk = ~cfg_clk;
    #(PERIOD_NS / 2.0);
    clk = 1'b0;
  end

  wire [14:0] control = {s_axil_awready, s_axil_wready, s_axil_bresp, s_axil_bvalid,
                         s_axil_arready, s_axil_rresp, s_axil_rvalid, cfg_irq,
                         m_axi_arvalid, m_axi_rready, m_axis_tvalid, m_axis_tlast,
                         m_axis_tuser};

  integer unknown_cycles = 0;

  task report_unknown;
    begin
      if (^s_axil_awready === 1'bx) $display("xcheck: s_axil_awready is %b", s_axil_awready);
      if (^s_axil_wready === 1'bx) $display("xcheck: s_axil_wready is %b", s_axil_wready);
      if (^s_axil_bresp === 1'bx) $display("xcheck: s_axil_bresp is %b", s_axil_bresp);
      if (^s_axil_bvalid === 1'bx) $display("xcheck: s_axil_bvalid is %b", s_axil_bvalid);
      if (^s_axil_arready === 1'bx) $display("xcheck: s_axil_arready is %b", s_axil_arready);
      if (^s_axil_rresp === 1'bx) $display("xcheck: s_axil_rresp is %b", s_axil_rresp);
      if (^s_axil_rvalid === 1'bx) $display("xcheck: s_axil_rvalid is %b", s_axil_rvalid);
      if (^cfg_irq === 1'bx) $display("xcheck: cfg_irq is %b", cfg_irq);
      if (^m_axi_arvalid === 1'bx) $display("xcheck: m_axi_arvalid is %b", m_axi_arvalid);
      if (^m_axi_rready === 1'bx) $display("xcheck: m_axi_rready is %b", m_axi_rready);
      if (^m_axis_tvalid === 1'bx) $display("xcheck: m_axis_tvalid is %b", m_axis_tvalid);
      if (^m_axis_tlast === 1'bx) $display("xcheck: m_axis_tlast is %b", m_axis_tlast);
      if (^m_axis_tuser === 1'bx) $display("xcheck: m_axis_tuser is %b", m_axis_tuser);
      if (^scan_out === 1'bx) $display("xcheck: scan_out is %b", scan_out);
    end
  endtask

  initial begin
    $display("xcheck: both resets low, rst_n for 8 clk cycles, cfg_rst_n for 4 cfg_clk cycles");
    repeat (8)
      @(posedge clk);
    #(PERIOD_NS / 4.0);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    $display("xcheck: resets released at %0.3f ns", $realtime);

    // Release takes four edges to reach the logic, and the outputs one more
    repeat (6)
      @(posedge clk);
    $display("xcheck: checking the control outputs for %0d idle cycles", IDLE_CYCLES);
    repeat (IDLE_CYCLES) begin
      @(negedge clk);
      if (^{control, scan_out} === 1'bx) begin
        if (unknown_cycles == 0)
          report_unknown();
        unknown_cycles = unknown_cycles + 1;
      end
    end

    if (unknown_cycles == 0) begin
      $display("xcheck: control outputs known: 0x%04h, scan_out 0x%02h", control, scan_out);
      $display("XCHECK PASS");
    end else begin
      $display("xcheck: unknown control outputs in %0d of %0d cycles", unknown_cycles, IDLE_CYCLES);
      $display("XCHECK FAIL");
    end
    $finish(0);
  end

endmodule
