// BEVP testbench environment

package bevp_bench_pkg;

  import bevp_model_pkg::*;
  import bevp_tb_pkg::*;

  class bevp_bench;

    virtual bevp_tb_if bus;

    // Run state
    string test_name = "workload";
    int run_seed = 1;
    random_source rng = new(1);
    int errors = 0;
    longint cycle = 0;
    longint cfg_cycle = 0;
    longint watchdog_cycles = 200000;
    bit trace = $test$plusargs("trace");
    real period_ns = 0.943;
    real low_ns = 0.471;

    // Edges since each reset pin fell or rose
    int core_low_edges = 0;
    int core_high_edges = 100;
    int cfg_low_edges = 0;
    int cfg_high_edges = 100;
    longint core_release_cycle = 0;

    function void fail(string message);
      errors++;
      if (errors <= 40)
        $display("[%0d] ERROR %s", cycle, message);
      else if (errors == 41)
        $display("[%0d] ERROR further errors are counted but not printed", cycle);
    endfunction

    function void note(string message);
      $display("[%0d] %s: %s", cycle, test_name, message);
    endfunction

    task finish_run();
      $display("FIGURE cycles %0d", cycle);
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("%0d errors", errors);
        $display("BENCH FAIL");
      end
      $finish;
    endtask

    // The domain is surely in reset: assertion has reached the outputs and
    // release has not yet reached the logic.
    function bit core_in_reset();
      return (!bus.rst_n && core_low_edges >= 4) || (bus.rst_n && core_low_edges >= 4 && core_high_edges < 4);
    endfunction

    function bit cfg_in_reset();
      return (!bus.cfg_rst_n && cfg_low_edges >= 4) || (bus.cfg_rst_n && cfg_low_edges >= 4 && cfg_high_edges < 4);
    endfunction

    //--------------------------------------------------------------------------
    // AXI4-Lite manager

    write_request_t write_requests [$];
    read_request_t read_requests [$];
    int write_tag_next = 0;
    int read_tag_next = 0;
    int written_tags [$];
    logic [1:0] write_response [int];
    longint write_taken_cycle [int];
    logic [1:0] read_response [int];
    logic [31:0] read_data [int];
    longint read_taken_cycle [int];

    int valid_delay_max = 2;
    int response_ready_percent = 70;

    task post_write(input logic [7:0] address, input logic [31:0] data,
                              input logic [3:0] strb, input bit eager, output int tag);
      tag = write_tag_next++;
      write_requests.push_back('{address, data, strb, eager, tag});
    endtask

    task wait_write(input int tag, output logic [1:0] response);
      while (!write_response.exists(tag))
        @(posedge bus.cfg_clk);
      response = write_response[tag];
    endtask

    task post_read(input logic [7:0] address, output int tag);
      tag = read_tag_next++;
      read_requests.push_back('{address, tag});
    endtask

    task wait_read(input int tag, output logic [31:0] data, output logic [1:0] response);
      while (!read_response.exists(tag))
        @(posedge bus.cfg_clk);
      data = read_data[tag];
      response = read_response[tag];
    endtask

    //--------------------------------------------------------------------------
    // Register file mirror and command effects

    logic [31:0] mirror [logic [7:0]];
    table_t hom_table;
    descriptor_t descriptor_queue [$];
    frame_memory memory = new(1);

    int commits_accepted = 0;
    int starts_accepted = 0;
    int descriptors_accepted = 0;
    int pending_refusals = 0;

    job_context_t job;

    // A cfg_rst_n during a job leaves the counters of that job undefined
    bit counters_unknown = 0;

    function void clear_mirror();
      for (int address = 0; address < 256; address += 4)
        mirror[8'(address)] = 0;
    endfunction

    function entry_t staged_entry();
      longint h [9];
      for (int k = 0; k < 9; k++)
        h[k] = longint'($signed(mirror[REG_HOM0 + 8'(4 * k)][23:0]));
      return make_entry(h);
    endfunction

    function descriptor_t decode_descriptor(logic [31:0] word);
      descriptor_t desc;
      desc.tile_x = int'(word[6:0]);
      desc.tile_y = int'(word[14:8]);
      desc.camera_mask = int'(word[21:16]);
      return desc;
    endfunction

    function job_t mirror_settings();
      job_t settings;
      settings.slices = int'(mirror[REG_SLICES][3:0]);
      settings.width_tiles = int'(mirror[REG_MAP_SIZE][6:0]);
      settings.height_tiles = int'(mirror[REG_MAP_SIZE][14:8]);
      for (int c = 0; c < CAMERAS; c++)
        settings.camera_base[c] = longint'(mirror[REG_CAM_BASE0 + 8'(4 * c)]);
      return settings;
    endfunction

    function void begin_job();
      job.settings = mirror_settings();
      job.tiles = int'(mirror[REG_TILES][15:0]);
      job.tiles_streamed = 0;
      job.active = 1;
      job.start_cycle = cycle;
      job.fill_base = fills_completed;
      job.error_bursts = 0;
      counters_unknown = 0;
    endfunction

    // Apply an accepted write to the mirror
    function void apply_write(logic [7:0] address, logic [31:0] data);
      address[1:0] = 0;
      if (writable_bits(address) != 0)
        mirror[address] = data & writable_bits(address);
      if (address == REG_CONTROL && data[0]) begin
        starts_accepted++;
        begin_job();
      end
      if (address == REG_HOM_COMMIT) begin
        commits_accepted++;
        hom_table[data[5:0]] = staged_entry();
      end
      if (address == REG_DESCRIPTOR) begin
        descriptors_accepted++;
        descriptor_queue.push_back(decode_descriptor(data));
      end
    endfunction

    function string response_name(logic [1:0] response);
      case (response)
        OKAY: return "OKAY";
        SLVERR: return "SLVERR";
        DECERR: return "DECERR";
        default: return "lost";
      endcase
    endfunction

    function void check_response(string what, logic [1:0] response, expect_t expectation);
      if (expectation == EXPECT_OKAY && response != OKAY)
        fail($sformatf("%s: got %s, expected OKAY", what, response_name(response)));
      if (expectation == EXPECT_SLVERR && response != SLVERR)
        fail($sformatf("%s: got %s, expected SLVERR", what, response_name(response)));
      if (expectation == EXPECT_EITHER && response != OKAY && response != SLVERR)
        fail($sformatf("%s: got %s, expected OKAY or SLVERR", what, response_name(response)));
    endfunction

    task write_register(input logic [7:0] address, input logic [31:0] data,
                                  input expect_t expectation, output logic [1:0] response,
                                  input logic [3:0] strb = 4'hF);
      int tag;
      post_write(address, data, strb, 0, tag);
      wait_write(tag, response);
      check_response($sformatf("write 0x%02h = 0x%08h strb %b", address, data, strb), response,
                     expectation);
      if (response == OKAY)
        apply_write(address, data);
    endtask

    task write(input logic [7:0] address, input logic [31:0] data);
      logic [1:0] response;
      write_register(address, data, EXPECT_OKAY, response);
    endtask

    task read_register(input logic [7:0] address, output logic [31:0] data,
                                 output logic [1:0] response);
      int tag;
      post_read(address, tag);
      wait_read(tag, data, response);
    endtask

    task read(input logic [7:0] address, output logic [31:0] data);
      logic [1:0] response;
      read_register(address, data, response);
      if (response != OKAY)
        fail($sformatf("read 0x%02h: got %s, expected OKAY", address, response_name(response)));
    endtask

    task check_read(input logic [7:0] address, input logic [31:0] expected);
      logic [31:0] data;
      read(address, data);
      if (data !== expected)
        fail($sformatf("read 0x%02h: got 0x%08h, expected 0x%08h", address, data, expected));
    endtask

    task check_mirror();
      for (int address = 0; address < 256; address += 4)
        if (writable_bits(8'(address)) != 0)
          check_read(8'(address), read_value(8'(address), mirror[8'(address)]));
    endtask

    task read_status(output logic [31:0] status);
      read(REG_STATUS, status);
    endtask

    // Wait until the status bits in mask read as value
    task wait_status(input logic [31:0] mask, input logic [31:0] value,
                               input int limit, input string what);
      logic [31:0] status;
      longint deadline;
      deadline = cycle + limit;
      forever begin
        read_status(status);
        if ((status & mask) == value)
          break;
        if (cycle > deadline) begin
          fail($sformatf("%s: status 0x%08h after %0d cycles", what, status, limit));
          break;
        end
      end
    endtask

    //--------------------------------------------------------------------------
    // AXI4 read subordinate

    burst_t bursts [$];
    int address_ready_percent = 100;
    int latency_min = 6;
    int latency_max = 6;
    int beat_gap_percent = 0;
    longint fills_completed = 0;
    longint fills_requested = 0;
    int outstanding_peak = 0;

    function bit inside_maps(longint unsigned address);
      longint unsigned size;
      size = longint'(job.settings.width_tiles * job.settings.height_tiles) * 2 * HALF_TILE_BYTES;
      for (int c = 0; c < CAMERAS; c++)
        if (address >= job.settings.camera_base[c]
            && address < job.settings.camera_base[c] + size)
          return 1;
      return 0;
    endfunction

    //--------------------------------------------------------------------------
    // Failed bursts and the error interrupt

    // ERROR follows the last beat of a failed burst within four clk cycles,
    // and the registered cfg_irq follows ERROR within one cfg_clk cycle
    int error_irq_cycles = 6;
    int failed_bursts_ended = 0;
    longint failed_burst_end_cycle = 0;

    // Count failed bursts as their last beat is taken. This samples a quarter
    // period after the clk edge, so that checks sampling at half a period
    // already see the count of that edge.
    task watch_failed_bursts();
      longint completed;
      longint unsigned head;
      completed = fills_completed;
      head = 0;
      forever begin
        @(posedge bus.clk);
        #(low_ns / 4);
        if (fills_completed != completed && memory.fetch_fails(head)) begin
          failed_bursts_ended++;
          failed_burst_end_cycle = cycle;
        end
        completed = fills_completed;
        head = bursts.size() > 0 ? bursts[0].address : 0;
      end
    endtask

    task next_sample();
      @(posedge bus.clk);
      #(low_ns / 2);
    endtask

    // Wait for a failed burst beyond the given count while the job runs
    task wait_failed_burst(input int ended, input string what, output bit found);
      while (failed_bursts_ended == ended && job.active)
        next_sample();
      found = failed_bursts_ended != ended;
      if (found)
        note($sformatf("failed burst %0d ended %s", failed_bursts_ended, what));
      else
        fail($sformatf("job ended with no failed burst %s", what));
    endtask

    task expect_error_irq(string what);
      while (bus.cfg_irq !== 1 && cycle - failed_burst_end_cycle < error_irq_cycles)
        next_sample();
      if (bus.cfg_irq !== 1)
        fail($sformatf("cfg_irq low %0d cycles after the last beat of a failed burst %s",
                       cycle - failed_burst_end_cycle, what));
      else
        note($sformatf("cfg_irq high %0d cycles after the last beat of the failed burst",
                       cycle - failed_burst_end_cycle));
    endtask

    // Expect the next failed burst of the job to set ERROR and cfg_irq again
    task expect_error_again(string after);
      logic [31:0] status;
      bit found;
      wait_failed_burst(failed_bursts_ended, {"after ", after}, found);
      if (!found)
        return;
      expect_error_irq({"after ", after});
      read_status(status);
      if (!status[ERROR])
        fail($sformatf("ERROR not set again by a failed burst after %s: status 0x%03h", after,
                       status));
      else
        note($sformatf("ERROR set again after %s, status 0x%03h", after, status));
    endtask

    //--------------------------------------------------------------------------
    // AXI4-Stream sink and scoreboard

    ready_mode_t ready_mode = READY_ALWAYS;
    int ready_percent = 100;

    // Expected tiles: the head descriptor with the mirror table, and on
    // request a second candidate where the bench cannot know which of two
    // outcomes a reset left behind.

    candidate_kind_t candidate_kind = CANDIDATE_NONE;
    table_t candidate_table;
    int candidate_matched = -1;

    tile_t expected [2];
    descriptor_t expected_desc [2];
    int candidates = 0;
    bit candidate_ok [2];
    int candidate_first_bad [2];
    logic [255:0] candidate_bad_got [2];
    longint candidate_bad_cycle [2];
    int mismatched_beats [2];
    bit in_tile = 0;
    int beat_index = 0;
    int tiles_total = 0;
    longint tile_first_cycle [$];
    longint tile_last_cycle [$];

    function void begin_tile();
      if (!job.active || job.tiles_streamed >= job.tiles)
        fail("stream tile outside a job");
      if (descriptor_queue.size() == 0) begin
        fail("stream tile with no descriptor pushed");
        candidates = 0;
        return;
      end
      candidates = 1;
      expected_desc[0] = descriptor_queue[0];
      expected_tile(hom_table, job.settings, expected_desc[0], memory, expected[0]);
      if (candidate_kind == CANDIDATE_TABLE) begin
        candidates = 2;
        expected_desc[1] = descriptor_queue[0];
        expected_tile(candidate_table, job.settings, expected_desc[1], memory, expected[1]);
      end
      if (candidate_kind == CANDIDATE_NEXT_DESCRIPTOR && descriptor_queue.size() > 1) begin
        candidates = 2;
        expected_desc[1] = descriptor_queue[1];
        expected_tile(hom_table, job.settings, expected_desc[1], memory, expected[1]);
      end
      for (int n = 0; n < 2; n++) begin
        candidate_ok[n] = 1;
        mismatched_beats[n] = 0;
      end
    endfunction

    function string lane_differences(logic [255:0] got, logic [255:0] want);
      string text;
      int shown;
      text = "";
      shown = 0;
      for (int k = 0; k < 32 && shown < 4; k++)
        if (got[8 * k +: 8] != want[8 * k +: 8]) begin
          text = {text, $sformatf(" %s[%0d] got %0d expected %0d", k < 16 ? "max" : "mean",
                                  k % 16, $signed(got[8 * k +: 8]), $signed(want[8 * k +: 8]))};
          shown++;
        end
      return text;
    endfunction

    function void end_tile();
      int chosen;
      chosen = -1;
      for (int n = 0; n < candidates; n++)
        if (candidate_ok[n] && chosen < 0)
          chosen = n;
      if (candidates > 0 && chosen < 0) begin
        int beat;
        string where;
        beat = candidate_first_bad[0];
        where = $sformatf("tile %0d (x %0d, y %0d, mask 0x%02h)", tiles_total,
                          expected_desc[0].tile_x, expected_desc[0].tile_y,
                          expected_desc[0].camera_mask);
        fail($sformatf("%s: %0d of 128 beats differ, first at beat %0d (pass %0d, cell %0d, cycle %0d):%s",
                       where, mismatched_beats[0], beat, beat / 64, beat % 64,
                       candidate_bad_cycle[0],
                       lane_differences(candidate_bad_got[0], expected[0][beat])));
        if (candidates > 1)
          fail($sformatf("tile %0d also differs from the second candidate at beat %0d",
                         tiles_total, candidate_first_bad[1]));
      end
      candidate_matched = chosen;

      // Remove the descriptor that the tile used. When the second descriptor
      // matched, the first one never reached the FIFO.
      if (descriptor_queue.size() > 0)
        void'(descriptor_queue.pop_front());
      if (chosen == 1 && candidate_kind == CANDIDATE_NEXT_DESCRIPTOR)
        void'(descriptor_queue.pop_front());
      if (chosen == 1 && candidate_kind == CANDIDATE_TABLE)
        hom_table = candidate_table;
      candidate_kind = CANDIDATE_NONE;

      note($sformatf("tile %0d streamed (x %0d, y %0d, mask 0x%02h), %0d bursts so far",
                     tiles_total, expected_desc[0].tile_x, expected_desc[0].tile_y,
                     expected_desc[0].camera_mask, fills_completed));
      tiles_total++;
      job.tiles_streamed++;
      tile_last_cycle.push_back(cycle);
      if (job.tiles_streamed >= job.tiles) begin
        job.active = 0;
        job.end_cycle = cycle;
      end
    endfunction

    function void take_beat(logic [255:0] data, logic last, logic user);
      if (!in_tile) begin
        if (!user)
          fail($sformatf("stream beat without tuser at the start of a tile (tile %0d)",
                         tiles_total));
        begin_tile();
        in_tile = 1;
        beat_index = 0;
        tile_first_cycle.push_back(cycle);
      end else if (user) begin
        fail($sformatf("tuser on beat %0d of tile %0d", beat_index, tiles_total));
      end
      if (last != (beat_index == BEATS - 1))
        fail($sformatf("tlast %0d on beat %0d of tile %0d", last, beat_index, tiles_total));

      for (int n = 0; n < candidates; n++)
        if (data != expected[n][beat_index]) begin
          if (candidate_ok[n]) begin
            candidate_first_bad[n] = beat_index;
            candidate_bad_got[n] = data;
            candidate_bad_cycle[n] = cycle;
          end
          candidate_ok[n] = 0;
          mismatched_beats[n]++;
        end

      beat_index++;
      if (beat_index == BEATS || last) begin
        in_tile = 0;
        end_tile();
      end
    endfunction

    //--------------------------------------------------------------------------
    // Sequences

    task wait_cycles(int count);
      repeat (count)
        @(posedge bus.clk);
    endtask

    // Resets at their minimum lengths unless told otherwise
    task pulse_core_reset(int cycles = 8);
      @(posedge bus.clk);
      #(low_ns / 2);
      bus.rst_n = 0;
      repeat (cycles)
        @(posedge bus.clk);
      #(low_ns / 2);
      bus.rst_n = 1;
      core_release_cycle = cycle;
    endtask

    task pulse_cfg_reset(int cycles = 4);
      @(posedge bus.cfg_clk);
      #(low_ns / 2);
      bus.cfg_rst_n = 0;
      if (job.active)
        counters_unknown = 1;
      repeat (cycles)
        @(posedge bus.cfg_clk);
      #(low_ns / 2);
      bus.cfg_rst_n = 1;
      clear_mirror();
    endtask

    task pulse_both_resets();
      @(posedge bus.cfg_clk);
      #(low_ns / 2);
      bus.rst_n = 0;
      bus.cfg_rst_n = 0;
      repeat (4)
        @(posedge bus.cfg_clk);
      #(low_ns / 2);
      bus.rst_n = 1;
      bus.cfg_rst_n = 1;
      clear_mirror();
    endtask

    // Power-on reset and the register values that follow it
    task power_on();
      clear_mirror();
      bus.rst_n = 0;
      bus.cfg_rst_n = 0;
      wait_cycles(10);
      bus.rst_n = 1;
      bus.cfg_rst_n = 1;
      wait_cycles(12);
    endtask

    // The registered interrupt settles within a few cycles of a status change
    task expect_irq(logic level, string what);
      wait_cycles(6);
      if (bus.cfg_irq !== level)
        fail(what);
    endtask

    task check_reset_values();
      check_read(REG_ID, ID_VALUE);
      for (int address = 4; address < 256; address += 4)
        if (is_listed(8'(address)))
          check_read(8'(address), 0);
      if (bus.cfg_irq !== 0)
        fail("cfg_irq high after reset");
    endtask

    // Stage the coefficients that differ from the staged ones, then commit
    task load_entry(int entry, entry_t value);
      wait_status(32'h1 << COMMIT_PENDING, 0, 400, "commit pending before a new entry");
      for (int k = 0; k < 9; k++) begin
        logic [31:0] word;
        word = {8'd0, value[24 * k +: 24]};
        if (mirror[REG_HOM0 + 8'(4 * k)] != word)
          write(REG_HOM0 + 8'(4 * k), word);
      end
      write(REG_HOM_COMMIT, entry);
      if (trace) begin
        string text;
        text = "";
        for (int k = 0; k < 9; k++)
          text = {text, $sformatf(" %0d", coefficient(value, k))};
        note($sformatf("entry %0d:%s", entry, text));
      end
    endtask

    task load_settings(int slices, int width_tiles, int height_tiles,
                                 longint unsigned bases [CAMERAS]);
      write(REG_SLICES, slices);
      write(REG_MAP_SIZE, {17'd0, 7'(height_tiles), 1'b0, 7'(width_tiles)});
      for (int c = 0; c < CAMERAS; c++)
        write(REG_CAM_BASE0 + 8'(4 * c), 32'(bases[c]));
    endtask

    task push(descriptor_t desc);
      wait_status(32'h1 << DESC_PENDING, 0, 200000, "descriptor FIFO never took a descriptor");
      write(REG_DESCRIPTOR, descriptor_word(desc));
    endtask

    task start(int tiles);
      wait_status(32'h3, 0, 200000, "start waits for the last job");
      write(REG_TILES, tiles);
      write(REG_CONTROL, 1);
      note($sformatf("job of %0d tiles started, %0d slices, map %0d x %0d", tiles,
                     job.settings.slices, job.settings.width_tiles, job.settings.height_tiles));
    endtask

    // Wait for the last beat of the job, then check the status and counters
    task finish_job(input int limit = 200000, input bit keep_done = 0);
      longint deadline;
      logic [31:0] status;
      logic [31:0] count;
      deadline = cycle + limit;
      while (job.active && cycle < deadline)
        @(posedge bus.clk);
      if (job.active) begin
        fail($sformatf("job ended after %0d of %0d tiles", job.tiles_streamed, job.tiles));
        return;
      end
      while (bursts.size() > 0 && cycle < deadline)
        @(posedge bus.clk);
      wait_status(32'h1 << BUSY, 0, 200, "BUSY after the last beat");
      read_status(status);
      if (!status[DONE])
        fail("DONE not set at the end of the job");
      if (status[ERROR] != (job.error_bursts > 0))
        fail($sformatf("ERROR is %0d after a job with %0d failed bursts", status[ERROR],
                       job.error_bursts));
      if (!counters_unknown) begin
        read(REG_TILES_DONE, count);
        if (count != 32'(job.tiles))
          fail($sformatf("TILES_DONE %0d, expected %0d", count, job.tiles));
        read(REG_FILLS_DONE, count);
        if (count != 32'((fills_completed - job.fill_base) & 16'hFFFF))
          fail($sformatf("FILLS_DONE %0d, expected %0d", count, fills_completed - job.fill_base));
      end
      note($sformatf("job done in %0d cycles, %0d bursts, %0d failed, status 0x%03h",
                     job.end_cycle - job.start_cycle, fills_completed - job.fill_base,
                     job.error_bursts, status));
      if (!keep_done)
        write(REG_STATUS, 32'h300);
    endtask

    //--------------------------------------------------------------------------
    // Scenes

    longint unsigned bases [CAMERAS];

    function void standard_bases();
      for (int c = 0; c < CAMERAS; c++)
        bases[c] = 64'h0100_0000 * (c + 1) + 64'h400 * 64'(4 * c + 1);
    endfunction

    // Every coefficient fits 24 bits, and every cell of the tile gives a valid
    // sample whose footprint origin lies inside the box
    function bit entry_fits(coefficients_t h, int tile_x, int tile_y, int x_low, int x_high,
                            int y_low, int y_high, int map_tiles);
      entry_t entry;
      foreach (h[k])
        if (h[k] > 8388607 || h[k] < -8388608)
          return 0;
      entry = make_entry(h);
      for (int n = 0; n < CELLS; n++) begin
        sample_t sample;
        sample = project(entry, 8 * tile_x + n % 8, 8 * tile_y + n / 8, map_tiles, map_tiles);
        if (!sample.valid || sample.x0 < x_low || sample.x0 > x_high
            || sample.y0 < y_low || sample.y0 > y_high)
          return 0;
      end
      return 1;
    endfunction

    // An entry that places the footprint origins of every cell of the tile
    // inside the box [x_low, x_high] x [y_low, y_high]
    function entry_t contained_entry(int tile_x, int tile_y, int x_low, int x_high,
                                               int y_low, int y_high, bit perspective);
      for (int attempt = 0; attempt < 1000; attempt++) begin
        real d0;
        real sx;
        real sy;
        real rx;
        real ry;
        real x_base;
        real y_base;
        real x_span;
        real y_span;
        coefficients_t h;

        d0 = real'(rng.range(1500, 40000));
        x_span = real'(x_high - x_low);
        y_span = real'(y_high - y_low);
        sx = rng.uniform(0.1, x_span / 8.0);
        sy = rng.uniform(0.1, y_span / 8.0);
        rx = rng.uniform(-0.1, 0.1);
        ry = rng.uniform(-0.1, 0.1);
        x_base = real'(x_low) + 0.7 + rng.uniform(0.0, x_span - 7.0 * (sx + 0.1));
        y_base = real'(y_low) + 0.7 + rng.uniform(0.0, y_span - 7.0 * (sy + 0.1));
        h[0] = longint'(sx * d0);
        h[1] = longint'(rx * d0);
        h[2] = longint'((x_base - sx * 8 * tile_x - rx * 8 * tile_y) * d0);
        h[3] = longint'(ry * d0);
        h[4] = longint'(sy * d0);
        h[5] = longint'((y_base - ry * 8 * tile_x - sy * 8 * tile_y) * d0);
        h[6] = perspective ? rng.range(-2, 2) : 0;
        h[7] = perspective ? rng.range(-2, 2) : 0;
        h[8] = longint'(d0) - h[6] * (8 * tile_x + 4) - h[7] * (8 * tile_y + 4);
        if (entry_fits(h, tile_x, tile_y, x_low, x_high, y_low, y_high, 64))
          return make_entry(h);
      end
      fail("no homography fits the requested box");
      return '0;
    endfunction

    // Every camera of the mask gets entries for all eight slices that keep
    // its footprints inside one box of tiles.
    task load_contained(descriptor_t desc, int tiles_wide, int tiles_high,
                                  int slices, bit perspective);
      for (int c = 0; c < CAMERAS; c++) begin
        int x_low;
        int y_low;
        if (!desc.camera_mask[c])
          continue;
        x_low = 8 * ((c + 1) % 4);
        y_low = 8 * ((c + 2) % 5);
        for (int s = 0; s < slices; s++)
          load_entry(8 * c + s, contained_entry(desc.tile_x, desc.tile_y, x_low,
                                                x_low + 8 * tiles_wide - 2, y_low,
                                                y_low + 8 * tiles_high - 2, perspective));
      end
    endtask

    // Coefficients from real-valued pixel maps x = (a X + b Y + c) / (g X + i Y + j)
    // written relative to the tile origin
    function coefficients_t relative_coefficients(int tile_x, int tile_y, real scale,
                                                  real ux, real uy, real u0,
                                                  real vx, real vy, real v0,
                                                  real dx, real dy, real d0);
      coefficients_t h;
      real x0;
      real y0;
      x0 = 8.0 * tile_x;
      y0 = 8.0 * tile_y;
      h[0] = longint'(ux * scale);
      h[1] = longint'(uy * scale);
      h[2] = longint'((u0 - ux * x0 - uy * y0) * scale);
      h[3] = longint'(vx * scale);
      h[4] = longint'(vy * scale);
      h[5] = longint'((v0 - vx * x0 - vy * y0) * scale);
      h[6] = longint'(dx * scale);
      h[7] = longint'(dy * scale);
      h[8] = longint'((d0 - dx * x0 - dy * y0) * scale);
      return h;
    endfunction

    function entry_t relative_entry(int tile_x, int tile_y, real scale,
                                              real ux, real uy, real u0,
                                              real vx, real vy, real v0,
                                              real dx, real dy, real d0);
      coefficients_t h;
      h = relative_coefficients(tile_x, tile_y, scale, ux, uy, u0, vx, vy, v0, dx, dy, d0);
      foreach (h[k])
        if (h[k] > 8388607 || h[k] < -8388608)
          fail($sformatf("coefficient h%0d = %0d does not fit 24 bits", k, h[k]));
      return make_entry(h);
    endfunction

    //--------------------------------------------------------------------------
    // Model self-check against hand-computed values

    task check_model();
      int p;
      longint y;
      int failures;
      failures = errors;
      if (seed(0) != 65028 || seed(63) != 32897 || seed(32) != 43464)
        fail($sformatf("model seed table: S(0) %0d S(32) %0d S(63) %0d", seed(0), seed(32),
                       seed(63)));
      if (count_recip(1) != 65536 || count_recip(3) != 21845 || count_recip(48) != 1365)
        fail("model count reciprocal table");
      if (rne(24, 4) != 2 || rne(40, 4) != 2 || rne(-24, 4) != -2 || rne(-40, 4) != -2
          || rne(25, 4) != 2 || rne(23, 4) != 1 || rne(-25, 4) != -2 || rne(384, 8) != 2
          || rne(640, 8) != 2 || rne(639, 8) != 2 || rne(641, 8) != 3)
        fail("model rne");
      if (sat8(128) != 127 || sat8(127) != 127 || sat8(-128) != -128 || sat8(-129) != -128)
        fail("model sat8");

      // d = 1: m = 65536, S = 65028, t = 4261675008, e = 4328259584, y = 65532
      reciprocal(1, p, y);
      if (p != 0 || y != 65532)
        fail($sformatf("model reciprocal of 1: p %0d y %0d", p, y));

      // d = 3: m = 98304, i = 32, S = 43464, y = 43689
      reciprocal(3, p, y);
      if (p != 1 || y != 43689)
        fail($sformatf("model reciprocal of 3: p %0d y %0d", p, y));

      // d = 2^34 - 1: p = 33, m = 131071, S = 32897, y = 32767
      reciprocal(64'h3_FFFF_FFFF, p, y);
      if (p != 33 || y != 32767)
        fail($sformatf("model reciprocal of 2^34 - 1: p %0d y %0d", p, y));

      // Corners 10, 20, 30, 40 at fx = 16, fy = 32: a = 800, b = 2080, s = 92160
      if (interpolate(10, 20, 30, 40, 16, 32) != 360)
        fail("model interpolation");

      // Mean of three samples summing to 100: 100 * 21845 / 2^20 = 2.08
      if (mean_result(3, 100) != 2 || mean_result(0, 100) != 0 || max_result(0, 5) != 0
          || max_result(1, 2032) != 127 || max_result(1, -2048) != -128 || max_result(1, 24) != 2)
        fail("model results");

      note($sformatf("model self-check %s", errors == failures ? "passed" : "failed"));
    endtask

    function new(virtual bevp_tb_if bus);
      this.bus = bus;
    endfunction

  endclass

endpackage
