// Output buffers and AXI4-Stream port

module bevp_outbuf (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         claim,
  input  logic         claim_buffer,
  output logic [1:0]   buffer_free,

  input  logic         write_enable,
  input  logic         write_buffer,
  input  logic [7:0]   write_address,
  input  logic [127:0] write_data,
  input  logic         tile_written,
  input  logic         tile_written_buffer,
  output logic         tile_taken,

  output logic [255:0] m_axis_tdata,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic         m_axis_tlast,
  output logic         m_axis_tuser
);

  // Stream a written buffer, one word a cycle. A beat's pair of reads starts
  // only while fewer than three beats are between the SRAM and the port,
  // which keeps the word registers from being overwritten.
  logic [1:0] buffer_written;
  logic       streaming;
  logic       stream_buffer;
  logic [7:0] read_address;
  logic [1:0] in_flight;
  logic       read;
  logic       beat_start;
  logic       start_stream;
  logic       port_taken;

  assign start_stream = ~streaming & buffer_written[stream_buffer];
  assign read = streaming & (read_address[0] | (in_flight != 2'd3));
  assign beat_start = read & ~read_address[0];

  always_ff @(posedge clk) begin
    if (reset) begin
      buffer_written <= 2'b00;
      streaming <= 1'b0;
      stream_buffer <= 1'b0;
      in_flight <= 2'd0;
    end else begin
      for (int buffer = 0; buffer < 2; buffer++) begin
        if (tile_written & (tile_written_buffer == buffer[0])) begin
          buffer_written[buffer] <= 1'b1;
        end else if (start_stream & (stream_buffer == buffer[0])) begin
          buffer_written[buffer] <= 1'b0;
        end
      end
      if (start_stream) begin
        streaming <= 1'b1;
      end else if (read & (read_address == 8'd255)) begin
        streaming <= 1'b0;
      end
      stream_buffer <= stream_buffer ^ (read & (read_address == 8'd255));
      in_flight <= in_flight + 2'(beat_start) - 2'(port_taken);
    end
  end

  always_ff @(posedge clk) begin
    if (start_stream) begin
      read_address <= 8'd0;
    end else if (read) begin
      read_address <= read_address + 8'd1;
    end
  end

  // two buffer SRAMs, written by pooling and read by the stream
  logic [1:0]        sram_write;
  logic [1:0]        sram_enable;
  logic [1:0][7:0]   sram_address;
  logic [1:0][127:0] sram_data;

  always_comb begin
    for (int buffer = 0; buffer < 2; buffer++) begin
      sram_write[buffer] = write_enable & (write_buffer == buffer[0]);
      sram_enable[buffer] = sram_write[buffer] | (read & (stream_buffer == buffer[0]));
      sram_address[buffer] = sram_write[buffer] ? write_address : read_address;
    end
  end


  bevp_sram_256x128 u_out0 (
    .clk(clk),
    .enable(sram_enable[0]),
    .write_enable(sram_write[0]),
    .address(sram_address[0]),
    .write_data(write_data),
    .read_data(sram_data[0])
  );

  bevp_sram_256x128 u_out1 (
    .clk(clk),
    .enable(sram_enable[1]),
    .write_enable(sram_write[1]),
    .address(sram_address[1]),
    .write_data(write_data),
    .read_data(sram_data[1])
  );

  // track each read to its word register
  logic read_valid;
  logic read_odd;
  logic read_buffer;
  logic read_first;
  logic read_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= read;
    end
  end

  always_ff @(posedge clk) begin
    read_odd <= read_address[0];
    read_buffer <= stream_buffer;
    read_first <= read_address[7:1] == 7'd0;
    read_last <= read_address[7:1] == 7'd127;
  end

  // word registers, one after each SRAM
  logic [127:0] word0;
  logic [127:0] word1;
  logic         word0_clock;
  logic         word1_clock;

  bevp_clock_gate u_word0_gate (
    .clk(clk),
    .enable(read_valid & ~read_buffer),
    .test_enable(scan_en),
    .gated_clock(word0_clock)
  );

  bevp_clock_gate u_word1_gate (
    .clk(clk),
    .enable(read_valid & read_buffer),
    .test_enable(scan_en),
    .gated_clock(word1_clock)
  );

  always_ff @(posedge word0_clock) begin
    word0 <= sram_data[0];
  end

  always_ff @(posedge word1_clock) begin
    word1 <= sram_data[1];
  end

  // Keep the maximum word when the mean word arrives. The beat is then the
  // mean word register beside it.
  logic         beat_complete;
  logic         beat_valid;
  logic         beat_buffer;
  logic         beat_first;
  logic         beat_last;
  logic [127:0] maximum_word;
  logic         maximum_clock;
  logic         transfer;

  logic [127:0] mean_word;

  assign beat_complete = read_valid & read_odd;
  assign mean_word = beat_buffer ? word1 : word0;

  bevp_clock_gate u_maximum_gate (
    .clk(clk),
    .enable(beat_complete),
    .test_enable(scan_en),
    .gated_clock(maximum_clock)
  );

  always_ff @(posedge maximum_clock) begin
    maximum_word <= read_buffer ? word1 : word0;
    beat_buffer <= read_buffer;
    beat_first <= read_first;
    beat_last <= read_last;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= (beat_valid & ~transfer) | beat_complete;
    end
  end

  // Check that the stream never reads the buffer being pooled and that a
  // beat always moves on before the next one is complete. The checks start
  // after a reset, because the synchronizer output is unknown at first.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    checks_armed <= checks_armed | reset;
    if (checks_armed & ~reset) begin
      assert (~(sram_write[stream_buffer] & read));
      assert (~(beat_valid & ~transfer & beat_complete));
    end
  end

  // skid buffer and port register
  logic         skid_valid;
  logic [255:0] skid_data;
  logic         skid_first;
  logic         skid_last;
  logic         output_open;
  logic         output_load;
  logic         skid_load;
  logic         output_clock;
  logic         skid_clock;

  assign transfer = beat_valid & ~skid_valid;
  assign output_open = ~m_axis_tvalid | m_axis_tready;
  assign output_load = output_open & (skid_valid | transfer);
  assign skid_load = ~output_open & transfer;

  always_ff @(posedge clk) begin
    if (reset) begin
      m_axis_tvalid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (output_open) begin
      m_axis_tvalid <= skid_valid | transfer;
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_valid | transfer;
    end
  end

  bevp_clock_gate u_skid_gate (
    .clk(clk),
    .enable(skid_load),
    .test_enable(scan_en),
    .gated_clock(skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_data <= {mean_word, maximum_word};
    skid_first <= beat_first;
    skid_last <= beat_last;
  end

  bevp_clock_gate u_output_gate (
    .clk(clk),
    .enable(output_load),
    .test_enable(scan_en),
    .gated_clock(output_clock)
  );

  always_ff @(posedge output_clock) begin
    m_axis_tdata <= skid_valid ? skid_data : {mean_word, maximum_word};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      m_axis_tuser <= 1'b0;
      m_axis_tlast <= 1'b0;
    end else if (output_load) begin
      m_axis_tuser <= skid_valid ? skid_first : beat_first;
      m_axis_tlast <= skid_valid ? skid_last : beat_last;
    end
  end

  // Free a buffer once its last beat is taken. Tiles leave in the order of
  // their buffers, which alternate.
  logic drain_buffer;

  always_ff @(posedge clk) begin
    if (reset) begin
      port_taken <= 1'b0;
      tile_taken <= 1'b0;
      drain_buffer <= 1'b0;
      buffer_free <= 2'b11;
    end else begin
      port_taken <= m_axis_tvalid & m_axis_tready;
      tile_taken <= m_axis_tvalid & m_axis_tready & m_axis_tlast;
      drain_buffer <= drain_buffer ^ tile_taken;
      for (int buffer = 0; buffer < 2; buffer++) begin
        if (claim & (claim_buffer == buffer[0])) begin
          buffer_free[buffer] <= 1'b0;
        end else if (tile_taken & (drain_buffer == buffer[0])) begin
          buffer_free[buffer] <= 1'b1;
        end
      end
    end
  end

endmodule
