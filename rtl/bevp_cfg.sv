// Register file and AXI4-Lite port

module bevp_cfg (
  input  logic              cfg_clk,
  input  logic              reset,
  input  logic              core_reset,

  input  logic [7:0]        s_axil_awaddr,
  input  logic              s_axil_awvalid,
  output logic              s_axil_awready,
  input  logic [31:0]       s_axil_wdata,
  input  logic [3:0]        s_axil_wstrb,
  input  logic              s_axil_wvalid,
  output logic              s_axil_wready,
  output logic [1:0]        s_axil_bresp,
  output logic              s_axil_bvalid,
  input  logic              s_axil_bready,
  input  logic [7:0]        s_axil_araddr,
  input  logic              s_axil_arvalid,
  output logic              s_axil_arready,
  output logic [31:0]       s_axil_rdata,
  output logic [1:0]        s_axil_rresp,
  output logic              s_axil_rvalid,
  input  logic              s_axil_rready,
  output logic              cfg_irq,

  output logic [3:0]        slices,
  output logic [15:0]       tiles,
  output logic [6:0]        width_tiles,
  output logic [6:0]        height_tiles,
  output logic [5:0][21:0]  camera_base,
  output logic [215:0]      coefficients,
  output logic [5:0]        commit_entry,
  output logic [19:0]       descriptor,

  output logic              start_toggle,
  output logic              commit_toggle,
  output logic              descriptor_toggle,
  input  logic              start_copy,
  input  logic              commit_copy,
  input  logic              descriptor_copy,

  input  logic              busy,
  input  logic              done_toggle,
  input  logic              error_toggle,
  input  logic [15:0]       tiles_done,
  input  logic [15:0]       fills_done
);

  localparam logic [31:0] IDENTITY = 32'h4245_5650;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // word addresses
  localparam logic [5:0] ID_ADDRESS = 6'h00;
  localparam logic [5:0] CONTROL_ADDRESS = 6'h01;
  localparam logic [5:0] STATUS_ADDRESS = 6'h02;
  localparam logic [5:0] IRQ_ENABLE_ADDRESS = 6'h03;
  localparam logic [5:0] SLICES_ADDRESS = 6'h04;
  localparam logic [5:0] TILES_ADDRESS = 6'h05;
  localparam logic [5:0] MAP_SIZE_ADDRESS = 6'h06;
  localparam logic [5:0] CAM_BASE_ADDRESS = 6'h08;
  localparam logic [5:0] HOM_ADDRESS = 6'h10;
  localparam logic [5:0] HOM_COMMIT_ADDRESS = 6'h19;
  localparam logic [5:0] DESCRIPTOR_ADDRESS = 6'h1A;
  localparam logic [5:0] TILES_DONE_ADDRESS = 6'h1C;
  localparam logic [5:0] FILLS_DONE_ADDRESS = 6'h1D;

  // register the write channels
  logic        write_address_valid;
  logic        write_data_valid;
  logic [5:0]  write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;

  always_ff @(posedge cfg_clk) begin
    if (reset) begin
      write_address_valid <= 1'b0;
      write_data_valid <= 1'b0;
    end else begin
      write_address_valid <= s_axil_awvalid;
      write_data_valid <= s_axil_wvalid;
    end
  end

  always_ff @(posedge cfg_clk) begin
    write_address <= s_axil_awaddr[7:2];
    write_data <= s_axil_wdata;
    write_strobe <= s_axil_wstrb;
  end

  // register the read address channel
  logic       read_address_valid;
  logic [5:0] read_address;

  always_ff @(posedge cfg_clk) begin
    if (reset) begin
      read_address_valid <= 1'b0;
    end else begin
      read_address_valid <= s_axil_arvalid;
    end
  end

  always_ff @(posedge cfg_clk) begin
    read_address <= s_axil_araddr[7:2];
  end

  // Raise the ready outputs for one cycle once both valids are seen. The
  // manager holds them until that cycle, so the write is taken at its end
  // with the registered address and data.
  logic write_fire;
  logic read_fire;

  assign write_fire = s_axil_awready;
  assign read_fire = s_axil_arready;

  always_ff @(posedge cfg_clk) begin
    if (reset) begin
      s_axil_awready <= 1'b0;
      s_axil_wready <= 1'b0;
      s_axil_arready <= 1'b0;
    end else begin
      s_axil_awready <= write_address_valid & write_data_valid & ~s_axil_awready & ~s_axil_bvalid;
      s_axil_wready <= write_address_valid & write_data_valid & ~s_axil_awready & ~s_axil_bvalid;
      s_axil_arready <= read_address_valid & ~s_axil_arready & ~s_axil_rvalid;
    end
  end

  // command state
  logic start_pending;
  logic commit_pending;
  logic descriptor_pending;

  assign start_pending = start_toggle ^ start_copy;
  assign commit_pending = commit_toggle ^ commit_copy;
  assign descriptor_pending = descriptor_toggle ^ descriptor_copy;

  // check the job settings
  logic slices_legal;
  logic size_legal;

  assign slices_legal = (slices >= 4'd4) & (slices <= 4'd8);
  assign size_legal = (width_tiles != 7'd0) & (width_tiles <= 7'd64) & (height_tiles != 7'd0) & (height_tiles <= 7'd64);

  // decide each write
  logic write_refused;
  logic start_write;
  logic commit_write;
  logic descriptor_write;
  logic settings_write;
  logic hom_write;
  logic status_write;
  logic hom_address;
  logic camera_address;

  assign hom_address = (write_address >= HOM_ADDRESS) & (write_address <= HOM_ADDRESS + 6'd8);
  assign camera_address = (write_address >= CAM_BASE_ADDRESS) & (write_address <= CAM_BASE_ADDRESS + 6'd5);

  always_comb begin
    write_refused = 1'b0;
    if (hom_address) begin
      write_refused = commit_pending;
    end else if (camera_address) begin
      write_refused = start_pending;
    end else begin
      case (write_address)
        CONTROL_ADDRESS: begin
          write_refused = write_data[0] & (busy | start_pending | core_reset | ~slices_legal | (tiles == 16'd0) | ~size_legal);
        end
        STATUS_ADDRESS, IRQ_ENABLE_ADDRESS: begin
          write_refused = 1'b0;
        end
        SLICES_ADDRESS, TILES_ADDRESS, MAP_SIZE_ADDRESS: begin
          write_refused = start_pending;
        end
        HOM_COMMIT_ADDRESS: begin
          write_refused = commit_pending | core_reset;
        end
        DESCRIPTOR_ADDRESS: begin
          write_refused = descriptor_pending | core_reset | (write_data[21:16] == 6'd0);
        end
        default: begin
          write_refused = 1'b1;
        end
      endcase
    end
    if (write_strobe != 4'b1111) begin
      write_refused = 1'b1;
    end
  end

  assign start_write = write_fire & ~write_refused & (write_address == CONTROL_ADDRESS) & write_data[0];
  assign commit_write = write_fire & ~write_refused & (write_address == HOM_COMMIT_ADDRESS);
  assign descriptor_write = write_fire & ~write_refused & (write_address == DESCRIPTOR_ADDRESS);
  assign settings_write = write_fire & ~write_refused;
  assign hom_write = settings_write & hom_address;
  assign status_write = settings_write & (write_address == STATUS_ADDRESS);

  // answer the write
  always_ff @(posedge cfg_clk) begin
    if (reset) begin
      s_axil_bvalid <= 1'b0;
    end else if (write_fire) begin
      s_axil_bvalid <= 1'b1;
    end else if (s_axil_bready) begin
      s_axil_bvalid <= 1'b0;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (reset) begin
      s_axil_bresp <= OKAY;
    end else if (write_fire) begin
      s_axil_bresp <= write_refused ? SLVERR : OKAY;
    end
  end

  // job settings
  logic [1:0] irq_enable;

  always_ff @(posedge cfg_clk) begin
    if (reset) begin
      irq_enable <= 2'd0;
      slices <= 4'd0;
      tiles <= 16'd0;
      width_tiles <= 7'd0;
      height_tiles <= 7'd0;
      camera_base <= '0;
    end else if (settings_write) begin
      case (write_address)
        IRQ_ENABLE_ADDRESS: irq_enable <= write_data[1:0];
        SLICES_ADDRESS: slices <= write_data[3:0];
        TILES_ADDRESS: tiles <= write_data[15:0];
        MAP_SIZE_ADDRESS: begin
          width_tiles <= write_data[6:0];
          height_tiles <= write_data[14:8];
        end
        default: begin
          if (camera_address) begin
            camera_base[write_address[2:0]] <= write_data[31:10];
          end
        end
      endcase
    end
  end

  // staged coefficients
  always_ff @(posedge cfg_clk) begin
    if (reset) begin
      coefficients <= '0;
    end else begin
      for (int index = 0; index < 9; index++) begin
        if (hom_write & (write_address == HOM_ADDRESS + 6'(index))) begin
          coefficients[24 * index +: 24] <= write_data[23:0];
        end
      end
    end
  end

  // command data, held while the command is pending
  always_ff @(posedge cfg_clk) begin
    if (commit_write) begin
      commit_entry <= write_data[5:0];
    end
    if (descriptor_write) begin
      descriptor <= {write_data[21:16], write_data[14:8], write_data[6:0]};
    end
  end

  // flip the command toggles
  always_ff @(posedge cfg_clk) begin
    if (reset) begin
      start_toggle <= 1'b0;
      commit_toggle <= 1'b0;
      descriptor_toggle <= 1'b0;
    end else begin
      start_toggle <= start_toggle ^ start_write;
      commit_toggle <= commit_toggle ^ commit_write;
      descriptor_toggle <= descriptor_toggle ^ descriptor_write;
    end
  end

  // Follow the event toggles of the core. A change seen while either domain
  // is in reset comes from the reset and sets nothing.
  logic done_copy;
  logic error_copy;
  logic done_event;
  logic error_event;

  always_ff @(posedge cfg_clk) begin
    done_copy <= done_toggle;
    error_copy <= error_toggle;
  end

  assign done_event = (done_toggle ^ done_copy) & ~core_reset;
  assign error_event = (error_toggle ^ error_copy) & ~core_reset;

  // sticky status
  logic done;
  logic error;

  always_ff @(posedge cfg_clk) begin
    if (reset) begin
      done <= 1'b0;
      error <= 1'b0;
    end else begin
      done <= done_event | (done & ~(status_write & write_data[8]));
      error <= error_event | (error & ~(status_write & write_data[9]));
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (reset) begin
      cfg_irq <= 1'b0;
    end else begin
      cfg_irq <= (done & irq_enable[0]) | (error & irq_enable[1]);
    end
  end

  // select the read data
  logic [31:0] read_value;
  logic        read_refused;
  logic [3:0]  read_hom_index;

  assign read_hom_index = 4'(read_address - HOM_ADDRESS);

  always_comb begin
    read_value = 32'd0;
    read_refused = 1'b0;
    if ((read_address >= HOM_ADDRESS) & (read_address <= HOM_ADDRESS + 6'd8)) begin
      read_value = 32'($signed(coefficients[24 * read_hom_index +: 24]));
    end else if ((read_address >= CAM_BASE_ADDRESS) & (read_address <= CAM_BASE_ADDRESS + 6'd5)) begin
      read_value = {camera_base[read_address[2:0]], 10'd0};
    end else begin
      case (read_address)
        ID_ADDRESS: read_value = IDENTITY;
        CONTROL_ADDRESS, HOM_COMMIT_ADDRESS, DESCRIPTOR_ADDRESS: read_value = 32'd0;
        STATUS_ADDRESS: read_value = {22'd0, error, done, 3'd0, core_reset, descriptor_pending, commit_pending, start_pending, busy};
        IRQ_ENABLE_ADDRESS: read_value = {30'd0, irq_enable};
        SLICES_ADDRESS: read_value = {28'd0, slices};
        TILES_ADDRESS: read_value = {16'd0, tiles};
        MAP_SIZE_ADDRESS: read_value = {17'd0, height_tiles, 1'b0, width_tiles};
        TILES_DONE_ADDRESS: read_value = {16'd0, tiles_done};
        FILLS_DONE_ADDRESS: read_value = {16'd0, fills_done};
        default: read_refused = 1'b1;
      endcase
    end
  end

  // answer the read
  always_ff @(posedge cfg_clk) begin
    if (reset) begin
      s_axil_rvalid <= 1'b0;
    end else if (read_fire) begin
      s_axil_rvalid <= 1'b1;
    end else if (s_axil_rready) begin
      s_axil_rvalid <= 1'b0;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (reset) begin
      s_axil_rresp <= OKAY;
    end else if (read_fire) begin
      s_axil_rresp <= read_refused ? SLVERR : OKAY;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (read_fire) begin
      s_axil_rdata <= read_value;
    end
  end

endmodule
