// Job sequencer

module bevp_seq (
  input  logic              clk,
  input  logic              front_clock,
  input  logic              reset,
  input  logic              config_reset,
  input  logic              advance,

  input  logic              start_toggle,
  output logic              start_copy,
  input  logic              descriptor_toggle,
  output logic              descriptor_copy,
  input  logic [19:0]       descriptor,
  input  logic [3:0]        slices_setting,
  input  logic [15:0]       tiles_setting,
  input  logic [6:0]        width_setting,
  input  logic [6:0]        height_setting,
  input  logic [5:0][21:0]  camera_base_setting,

  output logic              job_start,
  output logic [6:0]        width_tiles,
  output logic [6:0]        height_tiles,
  output logic [5:0][21:0]  camera_base,
  output logic              busy,
  output logic              done_toggle,
  output logic [15:0]       tiles_done,

  input  logic              hold,
  input  logic [1:0]        buffer_free,
  output logic              claim,
  output logic              claim_buffer,
  input  logic              tile_taken,

  output logic              issue_valid,
  output logic [2:0]        issue_camera,
  output logic [2:0]        issue_slice,
  output logic [5:0]        issue_cell,
  output logic              issue_pass,
  output logic              issue_first,
  output logic              issue_last,
  output logic              issue_buffer,
  output logic              issue_tile_last,
  output logic [9:0]        issue_cell_x,
  output logic [9:0]        issue_cell_y
);

  // take a start at once
  logic [3:0]  job_slices;
  logic [15:0] job_tiles;
  logic        job_end;

  assign job_start = (start_toggle ^ start_copy) & ~reset & ~config_reset;

  always_ff @(posedge clk) begin
    start_copy <= start_toggle;
  end

  always_ff @(posedge clk) begin
    if (job_start) begin
      job_slices <= slices_setting;
      job_tiles <= tiles_setting;
      width_tiles <= width_setting;
      height_tiles <= height_setting;
      camera_base <= camera_base_setting;
    end
  end

  // end the job at the last beat of its last tile
  assign job_end = tile_taken & (tiles_done + 16'd1 == job_tiles);

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      done_toggle <= 1'b0;
      tiles_done <= 16'd0;
    end else begin
      busy <= job_start | (busy & ~job_end);
      done_toggle <= done_toggle ^ job_end;
      if (job_start) begin
        tiles_done <= 16'd0;
      end else if (tile_taken) begin
        tiles_done <= tiles_done + 16'd1;
      end
    end
  end

  // push descriptors while the FIFO has room
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [19:0] fifo [4];
  logic        fifo_full;
  logic        fifo_empty;
  logic        descriptor_request;
  logic        push;

  assign fifo_full = (write_pointer ^ read_pointer) == 3'b100;
  assign fifo_empty = write_pointer == read_pointer;
  assign descriptor_request = (descriptor_toggle ^ descriptor_copy) & ~reset & ~config_reset;
  assign push = descriptor_request & ~fifo_full;

  always_ff @(posedge clk) begin
    if (~descriptor_request | ~fifo_full) begin
      descriptor_copy <= descriptor_toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      fifo[write_pointer[1:0]] <= descriptor;
    end
  end

  // head descriptor fields
  logic [6:0] head_x;
  logic [6:0] head_y;
  logic [5:0] head_mask;

  assign {head_mask, head_y, head_x} = fifo[read_pointer[1:0]];

  // Start a tile when a descriptor waits, the next buffer is free and the job
  // has tiles left. The buffers alternate, which keeps the stream in tile order.
  logic        tile_active;
  logic        tile_end;
  logic        issue;
  logic        start_tile;
  logic [15:0] tiles_started;
  logic        next_buffer;

  assign issue = tile_active & ~hold;
  assign start_tile = busy & ~fifo_empty & buffer_free[next_buffer] & (tiles_started != job_tiles) & (~tile_active | (issue & tile_end));
  assign claim = start_tile & advance;
  assign claim_buffer = next_buffer;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      next_buffer <= 1'b0;
      tiles_started <= 16'd0;
    end else begin
      write_pointer <= write_pointer + 3'(push);
      read_pointer <= read_pointer + 3'(claim);
      next_buffer <= next_buffer ^ claim;
      if (job_start) begin
        tiles_started <= 16'd0;
      end else if (claim) begin
        tiles_started <= tiles_started + 16'd1;
      end
    end
  end

  // tile position
  logic [6:0] tile_x;
  logic [6:0] tile_y;
  logic [5:0] camera_mask;
  logic       tile_buffer;
  logic       pass;
  logic [5:0] current_cell;
  logic [2:0] camera;
  logic [2:0] slice;

  // find neighbouring cameras in the mask
  logic [5:0] cameras_above;
  logic [5:0] cameras_below;
  logic [2:0] next_camera;
  logic [2:0] first_camera;
  logic [2:0] head_first_camera;
  logic       last_slice;
  logic       last_camera;

  function automatic logic [2:0] lowest_camera(input logic [5:0] mask);
    lowest_camera = 3'd0;
    for (int index = 5; index >= 0; index--) begin
      if (mask[index]) begin
        lowest_camera = 3'(index);
      end
    end
  endfunction

  assign cameras_above = camera_mask & (6'b111110 << camera);
  assign cameras_below = camera_mask & ~(6'b111111 << camera);
  assign next_camera = lowest_camera(cameras_above);
  assign first_camera = lowest_camera(camera_mask);
  assign head_first_camera = lowest_camera(head_mask);
  assign last_slice = {1'b0, slice} == job_slices - 4'd1;
  assign last_camera = cameras_above == 6'd0;
  assign tile_end = last_slice & last_camera & (current_cell == 6'd63) & pass;

  always_ff @(posedge front_clock) begin
    if (reset) begin
      tile_active <= 1'b0;
    end else if (start_tile) begin
      tile_active <= 1'b1;
    end else if (issue & tile_end) begin
      tile_active <= 1'b0;
    end
  end

  // step slice, camera, current_cell and pass
  always_ff @(posedge front_clock) begin
    if (start_tile) begin
      tile_x <= head_x;
      tile_y <= head_y;
      camera_mask <= head_mask;
      tile_buffer <= next_buffer;
      pass <= 1'b0;
      current_cell <= 6'd0;
      camera <= head_first_camera;
      slice <= 3'd0;
    end else if (issue) begin
      if (~last_slice) begin
        slice <= slice + 3'd1;
      end else begin
        slice <= 3'd0;
        if (~last_camera) begin
          camera <= next_camera;
        end else begin
          camera <= first_camera;
          current_cell <= current_cell + 6'd1;
          if (current_cell == 6'd63) begin
            pass <= 1'b1;
          end
        end
      end
    end
  end

  // issue register
  always_ff @(posedge front_clock) begin
    if (reset) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= issue;
    end
  end

  always_ff @(posedge front_clock) begin
    issue_camera <= camera;
    issue_slice <= slice;
    issue_cell <= current_cell;
    issue_pass <= pass;
    issue_first <= (cameras_below == 6'd0) & (slice == 3'd0);
    issue_last <= last_slice & last_camera;
    issue_buffer <= tile_buffer;
    issue_tile_last <= tile_end;
    issue_cell_x <= {tile_x, current_cell[2:0]};
    issue_cell_y <= {tile_y, current_cell[5:3]};
  end

endmodule
