// Tile banks

module bevp_banks (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,

  input  logic              read,
  input  logic [3:0][3:0]   read_entries,
  input  logic [2:0]        x0_low,
  input  logic [2:0]        y0_low,

  input  logic              write,
  input  logic [3:0]        write_entry,
  input  logic [4:0]        write_beat,
  input  logic [255:0]      write_data,

  output logic [3:0][127:0] bank_data
);

  // Bank 2 * row parity + column parity holds the footprint pixel of that
  // parity. Its port is the pixel's offset from (x0, y0).
  logic [3:0]      bank_enable;
  logic [3:0]      bank_write;
  logic [3:0][7:0] bank_address;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      logic       step_x;
      logic       step_y;
      logic [1:0] column_pair;
      logic [1:0] row_pair;
      step_x = x0_low[0] ^ bank[0];
      step_y = y0_low[0] ^ bank[1];
      column_pair = x0_low[2:1] + 2'(step_x & x0_low[0]);
      row_pair = y0_low[2:1] + 2'(step_y & y0_low[0]);
      bank_write[bank] = write & (write_beat[2] == bank[1]);
      bank_enable[bank] = read | bank_write[bank];
      if (bank_write[bank]) begin
        bank_address[bank] = {write_entry, write_beat[4:3], write_beat[1:0]};
      end else begin
        bank_address[bank] = {read_entries[{step_y, step_x}], row_pair, column_pair};
      end
    end
  end

  // four tile banks, even columns in the low half of a beat
  logic [3:0][127:0] read_data;

  bevp_sram_256x128 u_bank0 (
    .clk(clk),
    .enable(bank_enable[0]),
    .write_enable(bank_write[0]),
    .address(bank_address[0]),
    .write_data(write_data[127:0]),
    .read_data(read_data[0])
  );

  bevp_sram_256x128 u_bank1 (
    .clk(clk),
    .enable(bank_enable[1]),
    .write_enable(bank_write[1]),
    .address(bank_address[1]),
    .write_data(write_data[255:128]),
    .read_data(read_data[1])
  );

  bevp_sram_256x128 u_bank2 (
    .clk(clk),
    .enable(bank_enable[2]),
    .write_enable(bank_write[2]),
    .address(bank_address[2]),
    .write_data(write_data[127:0]),
    .read_data(read_data[2])
  );

  bevp_sram_256x128 u_bank3 (
    .clk(clk),
    .enable(bank_enable[3]),
    .write_enable(bank_write[3]),
    .address(bank_address[3]),
    .write_data(write_data[255:128]),
    .read_data(read_data[3])
  );

  // bank data register, loaded only after a read
  logic read_done;
  logic data_clock;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_done <= 1'b0;
    end else begin
      read_done <= read;
    end
  end

  bevp_clock_gate u_data_gate (
    .clk(clk),
    .enable(read_done),
    .test_enable(scan_en),
    .gated_clock(data_clock)
  );

  always_ff @(posedge data_clock) begin
    bank_data <= read_data;
  end

endmodule
