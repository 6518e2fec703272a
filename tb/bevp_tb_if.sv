// BEVP testbench clocks and resets

interface bevp_tb_if;
  logic clk = 0;
  logic cfg_clk = 0;
  logic rst_n = 0;
  logic cfg_rst_n = 0;
  logic cfg_irq;
endinterface
