// BEVP testbench runs

package bevp_runs_pkg;

  import bevp_model_pkg::*;
  import bevp_tb_pkg::*;
  import bevp_bench_pkg::*;

  class bevp_runs extends bevp_bench;

    //--------------------------------------------------------------------------
    // Small jobs

    task quick_settings();
      load_settings(QUICK_SLICES, 8, 8, bases);
    endtask

    task quick_scene();
      quick_settings();
      load_contained(QUICK_C, 1, 1, QUICK_SLICES, 1);
    endtask

    task quick_job(descriptor_t desc);
      push(desc);
      start(1);
      finish_job();
    endtask

    // With only the error interrupt enabled, cfg_irq follows ERROR alone
    task clear_error_interrupt();
      expect_irq(1, "cfg_irq low with ERROR set and the error interrupt enabled");
      write(REG_STATUS, 32'h200);
      expect_irq(0, "cfg_irq high after ERROR was cleared, with DONE set but not enabled");
      write(REG_STATUS, 32'h100);
    endtask

    // Clear ERROR just after a failed burst has set it. The next failed burst
    // ends at least 32 beats later, so the clear shows on cfg_irq first.
    task clear_error_mid_job();
      logic [1:0] response;
      longint posted;
      int ended;
      int tag;
      ended = failed_bursts_ended;
      post_write(REG_STATUS, 32'h200, 4'hF, 0, tag);
      posted = cycle;
      while (bus.cfg_irq !== 0 && cycle - posted < 40)
        next_sample();
      if (failed_bursts_ended != ended)
        fail("a failed burst ended before the W1C of ERROR showed on cfg_irq");
      else if (bus.cfg_irq !== 0)
        fail($sformatf("cfg_irq still high %0d cycles after the W1C of ERROR in mid-job",
                       cycle - posted));
      else
        note($sformatf("cfg_irq low %0d cycles after the W1C of ERROR in mid-job",
                       cycle - posted));
      wait_write(tag, response);
      check_response("W1C of ERROR in mid-job", response, EXPECT_OKAY);
      if (response == OKAY)
        apply_write(REG_STATUS, 32'h200);
    endtask

    task set_memory_timing(int ready_percent, int low, int high, int gap_percent);
      address_ready_percent = ready_percent;
      latency_min = low;
      latency_max = high;
      beat_gap_percent = gap_percent;
    endtask

    // Post a list of writes back to back, then take their responses in order
    task eager_writes(logic [7:0] addresses [$], logic [31:0] values [$],
                                expect_t expectation, output int refused);
      int tags [$];
      int delay;
      int ready;
      refused = 0;

      // Present every write at once and take every response at once
      delay = valid_delay_max;
      ready = response_ready_percent;
      valid_delay_max = 0;
      response_ready_percent = 100;
      foreach (addresses[n]) begin
        int tag;
        post_write(addresses[n], values[n], 4'hF, 1, tag);
        tags.push_back(tag);
      end
      foreach (tags[n]) begin
        logic [1:0] response;
        wait_write(tags[n], response);
        check_response($sformatf("back-to-back write 0x%02h = 0x%08h", addresses[n], values[n]),
                       response, expectation);
        if (response == OKAY)
          apply_write(addresses[n], values[n]);
        else
          refused++;
      end
      valid_delay_max = delay;
      response_ready_percent = ready;
    endtask

    //--------------------------------------------------------------------------
    // 1. Sustained warm-cache workload

    task run_workload();
      descriptor_t desc;
      int tiles;
      int tile_cycles;
      longint window_cycles;
      longint warm_fills;
      real figure;

      watchdog_cycles = 60000;
      check_model();

      // Three cameras at eight slices, each inside two tiles per pass
      desc = '{tile_x: 5, tile_y: 3, camera_mask: 6'b010101};
      tiles = 6;
      tile_cycles = 64 * 3 * 8 * 2;
      set_memory_timing(100, 8, 8, 0);
      write(REG_IRQ_ENABLE, 1);
      load_settings(8, 8, 8, bases);
      load_contained(desc, 2, 1, 8, 1);
      note($sformatf("table loaded, the tile looks up %0d half tiles",
                     tile_lookups(hom_table, mirror_settings(), desc).size()));

      for (int n = 0; n < 4; n++)
        push(desc);
      start(tiles);
      for (int n = 4; n < tiles; n++)
        push(desc);
      finish_job(40000, 1);
      if (bus.cfg_irq !== 1)
        fail("cfg_irq low with DONE set and enabled");
      write(REG_STATUS, 32'h100);
      expect_irq(0, "cfg_irq high after DONE was cleared");

      // Every tile after the first runs from a warm cache
      for (int n = 1; n < tile_first_cycle.size(); n++) begin
        longint taken;
        taken = tile_first_cycle[n] - tile_first_cycle[n - 1];
        note($sformatf("tile %0d took %0d cycles", n, taken));
        if (taken != tile_cycles)
          fail($sformatf("warm tile %0d took %0d cycles, expected %0d", n, taken, tile_cycles));
      end
      if (tile_first_cycle.size() != tiles) begin
        fail("workload did not stream every tile");
        return;
      end
      window_cycles = tile_first_cycle[tiles - 1] - tile_first_cycle[0];
      figure = real'((tiles - 1) * tile_cycles) / real'(window_cycles);
      warm_fills = fills_completed - job.fill_base;
      note($sformatf("warm window %0d cycles from cycle %0d, %0d bursts in the job",
                     window_cycles, tile_first_cycle[0], warm_fills));
      $display("FIGURE warm_window_start_ns %0.1f", real'(tile_first_cycle[0]) * period_ns);
      $display("FIGURE warm_window_end_ns %0.1f", real'(tile_first_cycle[tiles - 1]) * period_ns);
      $display("FIGURE warm_samples_per_cycle %0.4f", figure);
      if (figure < 1.0)
        fail($sformatf("warm throughput %0.4f samples per cycle, below 1.0", figure));
    endtask

    //--------------------------------------------------------------------------
    // 2. Misses with random latency, and read errors on chosen beats

    task run_misses();
      descriptor_t desc;
      address_list_t lookups;
      job_t settings;
      int error_beats [3] = '{0, 15, 31};
      logic [1:0] error_codes [3] = '{SLVERR, DECERR, SLVERR};
      logic [31:0] status;
      bit found;

      watchdog_cycles = 120000;
      desc = '{tile_x: 4, tile_y: 6, camera_mask: 6'b000111};
      set_memory_timing(50, 10, 80, 30);
      load_settings(4, 8, 8, bases);
      load_contained(desc, 3, 2, 4, 1);

      // One slice whose every footprint spans four tiles, so that a single
      // miss needs four bursts
      load_entry(3, relative_entry(desc.tile_x, desc.tile_y, 4096, 0.01, 0.0, 47.5, 0.0, 0.01,
                                   47.5, 0.0, 0.0, 1.0));

      // Fail three half tiles that the tile looks up early, midway and late
      settings = mirror_settings();
      lookups = tile_lookups(hom_table, settings, desc);
      note($sformatf("tile looks up %0d half tiles", lookups.size()));
      for (int n = 0; n < 3; n++) begin
        longint unsigned address;
        address = lookups[(lookups.size() - 1) * n / 2];
        memory.error_beat[address] = error_beats[n];
        memory.error_code[address] = error_codes[n];
        note($sformatf("half tile 0x%08h fails on beat %0d with %s", address, error_beats[n],
                       response_name(error_codes[n])));
      end

      write(REG_IRQ_ENABLE, 2);
      fork
        watch_failed_bursts();
      join_none
      push(desc);
      push(desc);
      start(2);

      // Clear ERROR after the first failed burst and let the next one set it
      wait_failed_burst(failed_bursts_ended, "before the W1C of ERROR", found);
      if (found) begin
        expect_error_irq("before the W1C of ERROR");
        clear_error_mid_job();
        expect_error_again("the W1C of ERROR");
      end
      finish_job(100000, 1);
      read_status(status);
      if (!status[ERROR])
        fail("ERROR not set after failed fills");
      clear_error_interrupt();

      // Clean fills of the same tiles in the next job
      memory.error_beat.delete();
      set_memory_timing(70, 1, 40, 20);
      push(desc);
      start(1);
      finish_job(60000);
      note($sformatf("at most %0d bursts were outstanding", outstanding_peak));
    endtask

    //--------------------------------------------------------------------------
    // 3. Stream back-pressure

    task run_backpressure();
      descriptor_t desc;
      watchdog_cycles = 80000;
      desc = '{tile_x: 9, tile_y: 1, camera_mask: 6'b100010};
      set_memory_timing(80, 4, 20, 10);
      load_settings(4, 8, 8, bases);
      load_contained(desc, 2, 1, 4, 1);

      // Long stretches of tready low
      ready_mode = READY_STRETCHES;
      ready_percent = 90;
      for (int n = 0; n < 4; n++)
        push(desc);
      start(5);
      push(desc);
      finish_job(60000);

      // Random tready
      ready_mode = READY_RANDOM;
      ready_percent = 30;
      for (int n = 0; n < 3; n++)
        push(desc);
      start(3);
      finish_job(30000);
    endtask

    //--------------------------------------------------------------------------
    // 4. Commits and descriptors during fills, back to back and while pending

    task run_commands();
      descriptor_t first_desc;
      descriptor_t second_desc;
      logic [7:0] addresses [$];
      logic [31:0] values [$];
      int refused;
      int pushed;
      logic [1:0] response;
      int entries [$] = '{4, 5, 6, 7, 12, 13, 14, 15, 40, 41, 42, 43, 44, 45, 46, 47};

      watchdog_cycles = 150000;
      first_desc = '{tile_x: 3, tile_y: 5, camera_mask: 6'b000011};
      second_desc = '{tile_x: 3, tile_y: 5, camera_mask: 6'b100011};
      set_memory_timing(40, 60, 150, 20);
      load_settings(4, 8, 8, bases);
      load_contained(first_desc, 3, 2, 4, 1);

      // Fill the FIFO with no job running: the fifth descriptor stays pending
      for (int n = 0; n < 5; n++)
        push(first_desc);
      wait_cycles(40);
      write_register(REG_DESCRIPTOR, descriptor_word(first_desc), EXPECT_SLVERR, response);
      write_register(REG_DESCRIPTOR, descriptor_word(second_desc), EXPECT_SLVERR, response);
      start(5);

      // Settings for the next job are free while BUSY alone is set
      wait_status(32'h3, 32'h1, 200, "BUSY after the start");
      write(REG_SLICES, 8);

      // Back-to-back staging and commits to entries the job does not use,
      // while fills are under way
      while (bursts.size() == 0)
        @(posedge bus.clk);
      note($sformatf("committing %0d entries with %0d bursts outstanding", entries.size(),
                     bursts.size()));
      foreach (entries[n]) begin
        entry_t value;
        value = contained_entry(second_desc.tile_x, second_desc.tile_y, 8 * ((entries[n] / 8 + 1) % 4),
                                8 * ((entries[n] / 8 + 1) % 4) + 22, 8 * ((entries[n] / 8 + 2) % 5),
                                8 * ((entries[n] / 8 + 2) % 5) + 14, 1);
        for (int k = 0; k < 9; k++) begin
          addresses.push_back(REG_HOM0 + 8'(4 * k));
          values.push_back({8'd0, value[24 * k +: 24]});
        end
        addresses.push_back(REG_HOM_COMMIT);
        values.push_back(entries[n]);
      end
      eager_writes(addresses, values, EXPECT_EITHER, refused);
      pending_refusals += refused;
      note($sformatf("%0d of %0d staging and commit writes refused while a commit was pending",
                     refused, addresses.size()));

      // Descriptors of the next job, hammered while the FIFO is full
      pushed = 0;
      while (pushed < 3) begin
        addresses.delete();
        values.delete();
        addresses.push_back(REG_DESCRIPTOR);
        values.push_back(descriptor_word(second_desc));
        eager_writes(addresses, values, EXPECT_EITHER, refused);
        pending_refusals += refused;
        if (refused == 0)
          pushed++;
        wait_cycles(rng.range(0, 30));
      end
      finish_job(120000);

      // The next job reads every committed entry. Its footprint is about
      // twice the cache, so each tile takes some 20,000 cycles.
      set_memory_timing(90, 5, 30, 10);
      start(3);
      finish_job(100000);
      note($sformatf("%0d writes refused while a command was pending", pending_refusals));
    endtask

    //--------------------------------------------------------------------------
    // 5. Edge and off-map footprints, non-positive denominators, invalid cells

    task run_edges();
      descriptor_t tile_a;
      descriptor_t tile_b;
      descriptor_t tile_c;
      descriptor_t tile_d;
      longint h [9];

      watchdog_cycles = 80000;
      tile_a = '{tile_x: 1, tile_y: 1, camera_mask: 6'b000001};
      tile_b = '{tile_x: 127, tile_y: 127, camera_mask: 6'b000010};
      tile_c = '{tile_x: 20, tile_y: 9, camera_mask: 6'b001100};
      tile_d = '{tile_x: 63, tile_y: 0, camera_mask: 6'b000100};
      set_memory_timing(70, 4, 30, 10);

      // Camera 0 on a 16 x 16 pixel map. Columns 0, 6 and 7 of the tile are
      // invalid in every slice, so cell 0 opens the job with no valid sample
      // and cell 6 follows a valid cell 5.
      load_entry(0, relative_entry(1, 1, 4096, 3.0, 0.0, -0.5, 0.0, 0.9, 0.3, 0.0, 0.0, 1.0));
      load_entry(1, relative_entry(1, 1, 1, 644.0, 0.0, -240.0, 140.0, -35.0, 0.0, 40.0, -10.0, 0.0));
      load_entry(2, relative_entry(1, 1, 4, 4096.0, 0.0, 4.5, 4096.0, 0.5, -0.75, 0.0, 0.0, 1.0));
      load_entry(3, relative_entry(1, 1, 1000, 2.9, 0.0, -0.1, 0.0, 0.25, 13.5, 0.0, 0.0, 1.0));

      // Camera 1 at the far corner of the grid: a denominator near 2^34, a
      // denominator of one, the most negative coefficients, and perspective
      h = '{4194303, 4194303, 4194303, 6291455, 6291455, 6291455, 8388607, 8388607, 8388607};
      load_entry(8, make_entry(h));
      load_entry(9, relative_entry(127, 127, 1, 1.0, 0.0, 2.0, 0.0, 1.0, 1.0, 0.0, 0.0, 1.0));
      h = '{-8388608, 0, 8388607, 0, -8388608, -8388608, 0, 0, 1};
      load_entry(10, make_entry(h));
      load_entry(11, relative_entry(127, 127, 100, 0.5, 0.3, 5.0, 0.2, 1.5, 1.0, 0.03, -0.02, 1.0));

      load_settings(4, 2, 2, bases);
      push(tile_a);
      push(tile_b);
      start(2);
      finish_job(40000);

      // Camera 2 at the top of the address space on a 512 x 512 pixel map,
      // with footprints on the last valid row and column and just beyond
      load_entry(16, relative_entry(20, 9, 4096, 0.25, 0.0, 509.125, 0.0, 1.5, 500.0, 0.0, 0.0, 1.0));
      load_entry(17, relative_entry(20, 9, 4096, 1.0, 0.0, 505.0, 0.0, 0.7, 3.0, 0.0, 0.0, 1.0));
      load_entry(18, relative_entry(20, 9, 4096, 0.05, 0.0, 0.1, 0.0, 0.03, 0.2, 0.0, 0.0, 1.0));
      load_entry(19, relative_entry(20, 9, 2048, 9.0, 0.0, 250.0, 0.0, -9.0, 300.0, 0.0, 0.0, 1.0));
      for (int s = 0; s < 4; s++)
        load_entry(24 + s, contained_entry(tile_c.tile_x, tile_c.tile_y, 200, 230, 100, 118, 1));
      bases[2] = 64'hFF80_0000;
      bases[3] = 0;
      load_settings(4, 64, 64, bases);
      push(tile_c);
      push(tile_d);
      start(2);
      finish_job(40000);
      standard_bases();
    endtask

    //--------------------------------------------------------------------------
    // 6. One camera at four slices, six cameras at eight slices, and a
    //    footprint that fills the cache

    task run_shapes();
      descriptor_t narrow;
      descriptor_t wide;
      descriptor_t full;
      watchdog_cycles = 60000;
      narrow = '{tile_x: 6, tile_y: 2, camera_mask: 6'b010000};
      wide = '{tile_x: 6, tile_y: 2, camera_mask: 6'b111111};
      full = '{tile_x: 6, tile_y: 2, camera_mask: 6'b000100};
      set_memory_timing(100, 6, 6, 0);

      warm_pair(narrow, 4, 1);
      warm_pair(wide, 8, 6);
      full_cache_pair(full);
    endtask

    // Two tiles of one descriptor, the second from a warm cache
    task warm_pair(descriptor_t desc, int slices, int cameras);
      load_settings(slices, 8, 8, bases);
      load_contained(desc, 1, 1, slices, 1);
      warm_job(desc, slices, cameras);
    endtask

    // Camera 2 at four slices covers a box of 4 x 2 tiles in both passes,
    // which is 16 half tiles: exactly the cache, so nothing is evicted
    task full_cache_pair(descriptor_t desc);
      int lookups;
      load_settings(4, 8, 8, bases);
      for (int s = 0; s < 4; s++)
        load_entry(16 + s, relative_entry(desc.tile_x, desc.tile_y, 4096, 4.2, 0.0, 8.5 + 0.1 * s,
                                          0.0, 2.0, 16.5 + 0.1 * s, 0.0, 0.0, 1.0));
      lookups = tile_lookups(hom_table, mirror_settings(), desc).size();
      note($sformatf("full-cache tile looks up %0d half tiles", lookups));
      if (lookups != 16)
        fail($sformatf("full-cache scene looks up %0d half tiles, not 16", lookups));
      warm_job(desc, 4, 1);
    endtask

    task warm_job(descriptor_t desc, int slices, int cameras);
      longint fills;
      int lookups;
      lookups = tile_lookups(hom_table, mirror_settings(), desc).size();
      push(desc);
      push(desc);
      start(2);
      finish_job(40000);
      check_tile_time(64 * cameras * slices * 2);

      // Every half tile fits, so each is fetched once in the first tile
      fills = fills_completed - job.fill_base;
      note($sformatf("%0d bursts for %0d half tiles", fills, lookups));
      if (fills != lookups)
        fail($sformatf("two tiles fetched %0d bursts for %0d half tiles", fills, lookups));
    endtask

    // The last tile ran from a warm cache right after the one before it
    task check_tile_time(int expected_cycles);
      longint taken;
      int last;
      last = tile_first_cycle.size() - 1;
      taken = tile_first_cycle[last] - tile_first_cycle[last - 1];
      note($sformatf("warm tile took %0d cycles, expected %0d", taken, expected_cycles));
      if (taken != expected_cycles)
        fail($sformatf("warm tile took %0d cycles, expected %0d", taken, expected_cycles));
    endtask

    //--------------------------------------------------------------------------
    // 7. Two jobs on different frames at one base address

    task run_frames();
      descriptor_t desc;
      longint first_fills;
      watchdog_cycles = 40000;
      desc = '{tile_x: 7, tile_y: 4, camera_mask: 6'b000110};
      set_memory_timing(80, 5, 25, 10);
      load_settings(4, 8, 8, bases);
      load_contained(desc, 2, 1, 4, 1);

      push(desc);
      start(1);
      finish_job(20000);
      first_fills = fills_completed - job.fill_base;

      // New frame in the same buffers
      memory.frame = memory.frame + 1000;
      note("memory holds the next frame");
      push(desc);
      start(1);
      finish_job(20000);
      if (fills_completed - job.fill_base != first_fills)
        fail($sformatf("second frame fetched %0d bursts, first %0d", fills_completed - job.fill_base,
                       first_fills));
    endtask

    //--------------------------------------------------------------------------
    // 8. Each reset alone

    // Wait until the job is in the middle of its traffic
    task wait_mid_traffic();
      while (bursts.size() == 0 && job.active)
        @(posedge bus.clk);
      wait_cycles(rng.range(20, 300));
    endtask

    task report_parity(string reset_name);
      note($sformatf("%s after %0d starts, %0d commits, %0d descriptors", reset_name,
                     starts_accepted, commits_accepted, descriptors_accepted));
    endtask

    // Bring the command counts to the wanted parity before the traffic job,
    // which adds one start and the given descriptors
    task align_counts(bit odd, int descriptors);
      if ((starts_accepted + 1) % 2 != int'(odd))
        quick_job(QUICK_A);
      if ((descriptors_accepted + descriptors) % 2 != int'(odd))
        push(QUICK_B);
    endtask

    task align_commits(bit odd);
      if (commits_accepted % 2 != int'(odd))
        load_entry(63, hom_table[63] ^ 256'h1);
    endtask

    // Keep writing a command until it is taken, from the first cycle after
    // a reset ends
    task hammer(logic [7:0] address, logic [31:0] data, int limit);
      logic [1:0] response;
      int attempts;
      int tag;
      attempts = 0;
      do begin
        post_write(address, data, 4'hF, 0, tag);
        wait_write(tag, response);
        check_response($sformatf("write 0x%02h after rst_n", address), response, EXPECT_EITHER);
        if (response == OKAY)
          apply_write(address, data);
        attempts++;
      end while (response != OKAY && attempts < limit);
      if (response != OKAY)
        fail($sformatf("write 0x%02h refused %0d times after the reset", address, attempts));
      else
        note($sformatf("write 0x%02h taken at attempt %0d, %0d clk cycles after rst_n rose",
                       address, attempts, 2 * write_taken_cycle[tag] - 2 * cfg_cycle
                       + cycle - core_release_cycle));
    endtask

    task check_idle_core(int cycles);
      longint requested;
      requested = fills_requested;
      wait_cycles(cycles);
      if (fills_requested != requested)
        fail("bursts issued with no job");
      if (in_tile)
        fail("stream active with no job");
    endtask

    task core_reset_phase(bit odd);
      logic [31:0] status;
      logic [31:0] status_before;
      align_counts(odd, 2);
      read_status(status_before);
      push(QUICK_A);
      push(QUICK_C);
      start(descriptor_queue.size());
      wait_mid_traffic();
      align_commits(odd);
      report_parity("rst_n alone");

      fork
        pulse_core_reset();
        begin
          while (bus.rst_n)
            @(posedge bus.clk);
          while (!bus.rst_n)
            @(posedge bus.clk);
          hammer(REG_DESCRIPTOR, descriptor_word(QUICK_B), 20);
        end
      join

      // The job ended and nothing else started
      wait_status(32'h1F, 0, 200, "status after rst_n");
      read_status(status);
      if (status[DONE] != status_before[DONE] || status[ERROR] != status_before[ERROR])
        fail($sformatf("rst_n changed DONE or ERROR: 0x%03h before, 0x%03h after", status_before, status));
      check_mirror();
      check_idle_core(200);

      // The FIFO holds only the descriptor pushed after the reset
      start(1);
      finish_job(20000);
    endtask

    task cfg_reset_phase(bit odd);
      logic [31:0] status;
      int tag_write;
      int tag_read;
      logic [1:0] response;
      logic [31:0] data;
      align_counts(odd, 2);
      push(QUICK_C);
      push(QUICK_A);
      write(REG_IRQ_ENABLE, 3);
      start(descriptor_queue.size());
      wait_mid_traffic();
      align_commits(odd);
      report_parity("cfg_rst_n alone");

      // A write and a read wait through the reset and are taken as soon as
      // the port leaves it
      fork
        pulse_cfg_reset();
        begin
          while (bus.cfg_rst_n)
            @(posedge bus.cfg_clk);
          post_write(REG_TILES, 32'h0000_0123, 4'hF, 0, tag_write);
          post_read(REG_ID, tag_read);
        end
      join
      wait_write(tag_write, response);
      check_response("write taken after cfg_rst_n", response, EXPECT_OKAY);
      apply_write(REG_TILES, 32'h0000_0123);
      note($sformatf("first write after cfg_rst_n taken %0d cfg cycles after release",
                     write_taken_cycle[tag_write] - (cfg_cycle - cfg_high_edges)));
      wait_read(tag_read, data, response);
      if (response != OKAY || data != ID_VALUE)
        fail($sformatf("read of ID after cfg_rst_n: %s 0x%08h", response_name(response), data));
      if (bus.cfg_irq !== 0)
        fail("cfg_irq high after cfg_rst_n");
      check_mirror();

      // The running job completes from its own copy of the settings
      finish_job(20000);
      check_idle_core(200);
      read_status(status);
      if (status != 0)
        fail($sformatf("status 0x%03h after the job that outlived cfg_rst_n", status));
    endtask

    // A descriptor pending on a full FIFO is cancelled by either reset
    task cancel_pending_descriptor(bit core);
      descriptor_t extra;
      extra = '{tile_x: 3, tile_y: 2, camera_mask: 6'b011000};
      for (int n = 0; n < 4; n++)
        push(QUICK_A);
      push(extra);
      wait_cycles(40);
      wait_status(32'h1 << DESC_PENDING, 32'h1 << DESC_PENDING, 10, "descriptor on a full FIFO");
      if (core) begin
        pulse_core_reset();
        wait_status(32'h1F, 0, 200, "status after rst_n");
      end else begin
        pulse_cfg_reset();
        void'(descriptor_queue.pop_back());
        wait_cycles(8);
        quick_settings();
        start(4);
        finish_job(20000);
      end
      wait_status(32'h1F, 0, 200, "status after a cancelled descriptor");
      quick_job(QUICK_B);
    endtask

    // cfg_rst_n alone in a job whose fills keep failing clears ERROR and the
    // interrupt, and the next failed burst of the job sets them again
    task cfg_reset_error_phase();
      address_list_t plain_lookups;
      address_list_t wide_lookups;
      longint unsigned failing;
      logic [31:0] status;
      int ended;
      bit found;

      // Reach into the next tile from cells 6 and 7 of every row in slice 3 of
      // camera 3, and fail the first half tile that this adds
      plain_lookups = tile_lookups(hom_table, mirror_settings(), QUICK_A);
      load_entry(27, relative_entry(QUICK_A.tile_x, QUICK_A.tile_y, 4096, 1.0, 0.0, 1.5, 0.0, 0.5,
                                    1.5, 0.0, 0.0, 1.0));
      wide_lookups = tile_lookups(hom_table, mirror_settings(), QUICK_A);
      failing = 0;
      foreach (wide_lookups[n])
        if (failing == 0 && !(wide_lookups[n] inside {plain_lookups}))
          failing = wide_lookups[n];
      if (failing == 0) begin
        fail("the entry for failing fills adds no half tile");
        return;
      end
      memory.error_beat[failing] = 7;
      memory.error_code[failing] = SLVERR;
      note($sformatf("half tile 0x%08h fails on beat 7 with SLVERR, %0d half tiles looked up",
                     failing, wide_lookups.size()));

      // Start the job and wait for ERROR
      write(REG_IRQ_ENABLE, 2);
      fork
        watch_failed_bursts();
      join_none
      push(QUICK_A);
      start(1);
      wait_failed_burst(failed_bursts_ended, "before cfg_rst_n", found);
      if (!found)
        return;
      expect_error_irq("before cfg_rst_n");

      // Pulse cfg_rst_n before the next failed burst can end
      ended = failed_bursts_ended;
      report_parity("cfg_rst_n alone with failing fills");
      pulse_cfg_reset();
      if (bus.cfg_irq !== 0)
        fail("cfg_irq high after cfg_rst_n in a job with failing fills");
      read_status(status);
      if (failed_bursts_ended != ended)
        fail("a failed burst ended before STATUS was read after cfg_rst_n");
      else if (status[ERROR] || status[DONE])
        fail($sformatf("cfg_rst_n left DONE or ERROR set: status 0x%03h", status));
      if (!status[BUSY])
        fail($sformatf("BUSY low after cfg_rst_n while the job runs: status 0x%03h", status));
      note($sformatf("status 0x%03h after cfg_rst_n", status));

      // Restore the interrupt enable that the reset cleared
      write(REG_IRQ_ENABLE, 2);
      expect_error_again("cfg_rst_n alone");
      finish_job(20000);
      memory.error_beat.delete();
    endtask

    task run_resets_alone();
      logic [1:0] response;
      watchdog_cycles = 120000;
      set_memory_timing(60, 20, 60, 20);
      quick_scene();
      write(REG_IRQ_ENABLE, 1);

      core_reset_phase(1);
      cfg_reset_phase(1);
      quick_settings();
      core_reset_phase(0);
      cfg_reset_phase(0);
      quick_settings();

      cancel_pending_descriptor(1);
      cancel_pending_descriptor(0);

      // A long rst_n: commands are refused and the register file answers
      fork
        pulse_core_reset(300);
        begin
          wait_status(32'h1 << CORE_RESET, 32'h1 << CORE_RESET, 60, "CORE_RESET during rst_n");
          write_register(REG_DESCRIPTOR, descriptor_word(QUICK_A), EXPECT_SLVERR, response);
          write_register(REG_HOM_COMMIT, 5, EXPECT_SLVERR, response);
          write_register(REG_CONTROL, 1, EXPECT_SLVERR, response);
          write(REG_SLICES, 5);
          check_read(REG_SLICES, 5);
        end
      join
      wait_status(32'h1F, 0, 100, "status after the long rst_n");
      check_idle_core(100);
      quick_settings();
      quick_job(QUICK_C);

      cfg_reset_error_phase();
    endtask

    //--------------------------------------------------------------------------
    // 9. Both resets from a random state, and resets across command transfers

    task random_traffic();
      int tiles;
      int commits;
      quick_settings();
      write(REG_IRQ_ENABLE, rng.range(0, 3));
      set_memory_timing(rng.range(30, 100), 1, rng.range(2, 90), rng.range(0, 40));
      ready_mode = ready_mode_t'(rng.range(0, 2));
      ready_percent = rng.range(30, 100);
      tiles = rng.range(1, 3);
      for (int n = 0; n < tiles; n++)
        push(rng.chance(50) ? QUICK_A : QUICK_C);
      start(tiles);
      commits = rng.range(0, 3);
      for (int n = 0; n < commits; n++)
        load_entry(48 + rng.range(0, 15), {rng.next(), rng.next(), rng.next(), rng.next()});
      if (rng.chance(50))
        push(QUICK_B);
      wait_cycles(rng.range(50, 1500));
    endtask

    task after_both_resets();
      wait_cycles(4);
      check_reset_values();
      ready_mode = READY_ALWAYS;
      quick_settings();
      quick_job(QUICK_B);
    endtask

    // FIFO holds nothing: four descriptors fit and a fifth stays pending
    task check_fifo_empty();
      for (int n = 0; n < 4; n++)
        push(QUICK_A);
      push(QUICK_A);
      wait_cycles(30);
      wait_status(32'h1 << DESC_PENDING, 32'h1 << DESC_PENDING, 10,
                  "fifth descriptor after a reset that emptied the FIFO");
      pulse_core_reset();
      wait_status(32'h1F, 0, 200, "status after emptying the FIFO");
    endtask

    task pulse_reset(reset_kind_t kind);
      case (kind)
        RESET_CORE: pulse_core_reset();
        RESET_CFG: pulse_cfg_reset();
        RESET_BOTH: pulse_both_resets();
      endcase
    endtask

    task phase_trial(command_t command, reset_kind_t kind, int offset);
      int tag;
      logic [1:0] response;
      logic [31:0] status;
      job_t settings;
      entry_t value;
      int entry;
      logic [7:0] address;
      logic [31:0] data;

      // Prepare the command
      entry = 8 * 3 + offset % QUICK_SLICES;
      case (command)
        COMMAND_COMMIT: begin
          value = contained_entry(QUICK_A.tile_x, QUICK_A.tile_y, 8 * ((3 + 1) % 4),
                                  8 * ((3 + 1) % 4) + 6, 8 * ((3 + 2) % 5), 8 * ((3 + 2) % 5) + 6, 1);
          for (int k = 0; k < 9; k++)
            write(REG_HOM0 + 8'(4 * k), {8'd0, value[24 * k +: 24]});
          address = REG_HOM_COMMIT;
          data = entry;
        end
        COMMAND_START: begin
          push(QUICK_A);
          write(REG_TILES, 1);
          address = REG_CONTROL;
          data = 1;
        end
        COMMAND_DESCRIPTOR: begin
          address = REG_DESCRIPTOR;
          data = descriptor_word(QUICK_B);
        end
      endcase
      settings = mirror_settings();

      // Reset a fixed number of clk cycles after the write is taken. A start
      // counts as running from then on, until the outcome is known.
      post_write(address, data, 4'hF, 0, tag);
      while (!write_taken_cycle.exists(tag))
        @(posedge bus.clk);
      if (command == COMMAND_START)
        begin_job();
      wait_cycles(offset);
      pulse_reset(kind);
      wait_write(tag, response);
      wait_cycles(6);
      note($sformatf("%s write answered %s, %s %0d cycles after it was taken", command.name(),
                     response_name(response), kind.name(), offset));

      // Resolve the outcome
      if (kind != RESET_CFG)
        wait_status(32'h1F, 0, 200, "status after the reset");
      case (command)
        COMMAND_COMMIT: begin
          if (response != SLVERR) begin
            candidate_table = hom_table;
            candidate_table[entry] = value;
            candidate_kind = CANDIDATE_TABLE;
          end
          if (kind != RESET_CORE)
            quick_settings();
          quick_job(QUICK_A);
          note($sformatf("commit %s, reset %0d cycles after it was taken: %s entry", kind.name(),
                         offset, candidate_matched == 1 ? "new" : "old"));
        end
        COMMAND_START: begin
          read_status(status);
          if (kind == RESET_CFG && status[BUSY]) begin
            finish_job(20000);
          end else begin
            if (status[BUSY])
              fail("job running after a reset of the clk domain");
            job.active = 0;
            check_idle_core(100);
          end
          note($sformatf("start %s, reset %0d cycles after it was taken: %s", kind.name(),
                         offset, status[BUSY] ? "job ran" : "no job"));
          if (kind == RESET_CFG) begin
            quick_settings();
            if (descriptor_queue.size() > 0) begin
              start(descriptor_queue.size());
              finish_job(20000);
            end
          end
        end
        COMMAND_DESCRIPTOR: begin
          if (kind == RESET_CFG) begin
            if (response != SLVERR)
              descriptor_queue.push_back(QUICK_B);
            quick_settings();
            if (descriptor_queue.size() > 0)
              candidate_kind = CANDIDATE_NEXT_DESCRIPTOR;
            push(QUICK_A);
            start(1);
            finish_job(20000);
            note($sformatf("descriptor %s, reset %0d cycles after it was taken: %s", kind.name(),
                           offset, candidate_matched == 0 && descriptor_queue.size() > 0
                           ? "pushed" : "cancelled"));
            if (descriptor_queue.size() > 0) begin
              start(descriptor_queue.size());
              finish_job(20000);
            end
          end else begin
            check_fifo_empty();
          end
        end
      endcase
    endtask

    task run_resets_together();
      watchdog_cycles = 250000;
      quick_scene();

      // Both resets from random states
      for (int n = 0; n < 3; n++) begin
        random_traffic();
        note($sformatf("both resets in state %0d", n));
        pulse_both_resets();
        after_both_resets();
      end

      // Each reset across each cycle of a command and its acknowledge
      ready_mode = READY_ALWAYS;
      set_memory_timing(100, 2, 6, 0);
      write(REG_IRQ_ENABLE, 0);
      for (int kind = 0; kind < 3; kind++)
        for (int offset = 0; offset < 8; offset++)
          for (int command = 0; command < 3; command++)
            phase_trial(command_t'(command), reset_kind_t'(kind), offset);
    endtask

    //--------------------------------------------------------------------------
    // 10. Register and command rules

    task run_registers();
      logic [1:0] response;
      logic [31:0] data;
      logic [31:0] status;
      logic [7:0] unlisted [$] = '{8'h1C, 8'h38, 8'h3C, 8'h6C, 8'h78, 8'h7C, 8'h80, 8'hFC};
      logic [3:0] strobes [$] = '{4'b0111, 4'b1110, 4'b0001, 4'b0000};
      int bad_slices [$] = '{0, 3, 9, 15};
      logic [31:0] bad_sizes [$] = '{32'h0800, 32'h0841, 32'h087F, 32'h0008, 32'h4108, 32'h7F08};
      logic [7:0] addresses [$];
      logic [31:0] values [$];
      int refused;
      int write_tag;
      int read_tag;

      watchdog_cycles = 80000;
      set_memory_timing(80, 4, 20, 10);
      check_reset_values();

      // Every writable bit, and nothing else
      for (int address = 0; address < 256; address += 4)
        if (writable_bits(8'(address)) != 0)
          write(8'(address), 32'hFFFF_FFFF);
      check_mirror();
      for (int address = 0; address < 256; address += 4)
        if (writable_bits(8'(address)) != 0)
          write(8'(address), 32'h5A5A_A5A5 ^ 32'(address));
      check_mirror();

      // Address bits 1:0 are ignored
      write(REG_SLICES + 8'd2, 6);
      check_read(REG_SLICES + 8'd1, 6);

      // Refused writes and reads
      foreach (unlisted[n]) begin
        write_register(unlisted[n], 32'hFFFF_FFFF, EXPECT_SLVERR, response);
        read_register(unlisted[n], data, response);
        if (response != SLVERR || data != 0)
          fail($sformatf("read of unlisted 0x%02h: %s 0x%08h", unlisted[n], response_name(response),
                         data));
      end
      write_register(REG_ID, 0, EXPECT_SLVERR, response);
      write_register(REG_TILES_DONE, 1, EXPECT_SLVERR, response);
      write_register(REG_FILLS_DONE, 1, EXPECT_SLVERR, response);
      foreach (strobes[n]) begin
        write_register(REG_SLICES, 7, EXPECT_SLVERR, response, strobes[n]);
        write_register(REG_HOM_COMMIT, 3, EXPECT_SLVERR, response, strobes[n]);
        write_register(REG_CONTROL, 1, EXPECT_SLVERR, response, strobes[n]);
      end
      check_mirror();
      check_read(REG_ID, ID_VALUE);
      check_read(REG_CONTROL, 0);
      check_read(REG_HOM_COMMIT, 0);
      check_read(REG_DESCRIPTOR, 0);
      write(REG_CONTROL, 0);
      wait_status(32'hFFFF_FFFF, 0, 100, "CONTROL with START = 0");

      // Starts with bad settings
      quick_scene();
      foreach (bad_slices[n]) begin
        write(REG_SLICES, bad_slices[n]);
        write_register(REG_CONTROL, 1, EXPECT_SLVERR, response);
      end
      write(REG_SLICES, QUICK_SLICES);
      write(REG_TILES, 0);
      write_register(REG_CONTROL, 1, EXPECT_SLVERR, response);
      write(REG_TILES, 1);
      foreach (bad_sizes[n]) begin
        write(REG_MAP_SIZE, bad_sizes[n]);
        write_register(REG_CONTROL, 1, EXPECT_SLVERR, response);
      end
      wait_status(32'hFFFF_FFFF, 0, 100, "refused starts");

      // Descriptor with no camera, then a full FIFO
      write(REG_MAP_SIZE, 32'h0808);
      write_register(REG_DESCRIPTOR, descriptor_word('{tile_x: 1, tile_y: 1, camera_mask: 0}),
                     EXPECT_SLVERR, response);
      for (int n = 0; n < 5; n++)
        push(n % 2 == 0 ? QUICK_A : QUICK_B);
      wait_cycles(30);
      write_register(REG_DESCRIPTOR, descriptor_word(QUICK_C), EXPECT_SLVERR, response);
      wait_status(32'h1F, 32'h1 << DESC_PENDING, 10, "DESC_PENDING on a full FIFO");

      // Start, then settings writes straight after it: refused while the start
      // is pending, and the job keeps the settings it copied
      write(REG_TILES, 5);
      addresses = '{REG_CONTROL};
      values = '{1};
      eager_writes(addresses, values, EXPECT_OKAY, refused);
      addresses = '{REG_SLICES, REG_TILES, REG_MAP_SIZE, REG_CAM_BASE0 + 8'd12};
      values = '{8, 2, 32'h0101, 32'h0000_0400};
      eager_writes(addresses, values, EXPECT_EITHER, refused);
      note($sformatf("%0d settings writes refused while the start was pending", refused));
      wait_status(32'h3, 32'h1, 200, "BUSY after the start");

      // While BUSY: start refused, settings free, counters cleared
      write_register(REG_CONTROL, 1, EXPECT_SLVERR, response);
      check_read(REG_TILES_DONE, 0);
      quick_settings();
      write(REG_TILES, 3);

      // Commits back to back while the job runs, to entries it does not use
      addresses.delete();
      values.delete();
      for (int n = 0; n < 4; n++) begin
        addresses.push_back(REG_HOM0 + 8'(4 * n));
        values.push_back(rng.range(0, 32'hFFFF));
        addresses.push_back(REG_HOM_COMMIT);
        values.push_back(56 + n);
      end
      eager_writes(addresses, values, EXPECT_EITHER, refused);
      note($sformatf("%0d staging and commit writes refused while a commit was pending", refused));
      finish_job(40000, 1);

      // W1C and the interrupt
      read_status(status);
      if (status != 32'h100)
        fail($sformatf("status 0x%03h after a job, expected DONE alone", status));
      write(REG_IRQ_ENABLE, 0);
      expect_irq(0, "cfg_irq high with interrupts disabled");
      write(REG_IRQ_ENABLE, 2);
      expect_irq(0, "cfg_irq high for DONE with only the error interrupt enabled");
      write(REG_IRQ_ENABLE, 1);
      expect_irq(1, "cfg_irq low for DONE with the done interrupt enabled");
      write(REG_STATUS, 32'hFFFF_F0FF);
      check_read(REG_STATUS, 32'h100);
      write(REG_STATUS, 32'h100);
      check_read(REG_STATUS, 0);
      expect_irq(0, "cfg_irq high after DONE was cleared");

      // A read and a write taken together are independent
      for (int n = 0; n < 12; n++) begin
        logic [31:0] old_value;
        logic [31:0] new_value;
        old_value = mirror[REG_TILES];
        new_value = 32'(rng.range(1, 65535));
        post_write(REG_TILES, new_value, 4'hF, 0, write_tag);
        if (n % 3 != 0)
          wait_cycles(rng.range(0, 5));
        post_read(REG_TILES, read_tag);
        wait_write(write_tag, response);
        wait_read(read_tag, data, response);
        apply_write(REG_TILES, new_value);
        if (read_taken_cycle[read_tag] <= write_taken_cycle[write_tag] && data != old_value)
          fail($sformatf("read taken with a write returned 0x%08h, expected the old 0x%08h",
                         data, old_value));
        if (data != old_value && data != new_value)
          fail($sformatf("read during a write returned 0x%08h", data));
      end
      write(REG_TILES, 1);

      // Error interrupt and counters
      memory.error_beat[half_tile_address(bases[3], 8, 8 * ((3 + 1) % 4), 8 * ((3 + 2) % 5), 0)] = 7;
      memory.error_code[half_tile_address(bases[3], 8, 8 * ((3 + 1) % 4), 8 * ((3 + 2) % 5), 0)] = SLVERR;
      write(REG_IRQ_ENABLE, 2);
      push(QUICK_A);
      start(1);
      finish_job(20000, 1);
      read_status(status);
      if (status != 32'h300)
        fail($sformatf("status 0x%03h after a failed fill, expected DONE and ERROR", status));
      clear_error_interrupt();
      memory.error_beat.delete();
    endtask

    //--------------------------------------------------------------------------
    // 11. Tiles across the grid, with strong perspective

    // An entry with slopes, offset and perspective drawn at random, kept
    // only if every cell of the tile lands inside the box of 24 x 24 pixels
    // at (x_low, y_low). The small scale keeps the denominator below 4,000,
    // so a few units of a numerator move the footprint visibly.
    function entry_t grid_entry(random_source source, int tile_x, int tile_y, int x_low,
                                int y_low);
      for (int attempt = 0; attempt < 1000; attempt++) begin
        real scale;
        real ux;
        real uy;
        real vx;
        real vy;
        real dx;
        real dy;
        real u0;
        real v0;
        coefficients_t h;

        scale = real'(source.range(600, 3000));
        ux = source.uniform(0.3, 2.4);
        uy = source.uniform(-0.3, 0.3);
        vx = source.uniform(-0.3, 0.3);
        vy = source.uniform(0.3, 2.4);
        dx = source.uniform(-0.02, 0.02);
        dy = source.uniform(-0.02, 0.02);
        u0 = real'(x_low) + source.uniform(0.5, 8.0);
        v0 = real'(y_low) + source.uniform(0.5, 8.0);
        h = relative_coefficients(tile_x, tile_y, scale, ux, uy, u0, vx, vy, v0, dx, dy, 1.0);
        if (entry_fits(h, tile_x, tile_y, x_low, x_low + 22, y_low, y_low + 22, 8))
          return make_entry(h);
      end
      fail("no grid entry fits the requested box");
      return '0;
    endfunction

    // The tile coordinates below take every value of bits 2:0, 4:2 and 6:4,
    // so X and Y pass through every radix-4 Booth digit of the projection's
    // multipliers, the top digit included.
    task run_grid();
      int positions [8] = '{56, 73, 2, 19, 92, 101, 46, 119};
      random_source scene;
      watchdog_cycles = 80000;

      // Draw the entries from their own source. The agents draw from rng in
      // every cycle, so entries drawn from it would follow the bus timing.
      scene = new(longint'(run_seed) + 1000);
      set_memory_timing(80, 4, 20, 10);
      load_settings(4, 8, 8, bases);

      for (int job_index = 0; job_index < 2; job_index++) begin
        descriptor_t descs [4];

        // Load cameras 0 to 3, one tile position each
        for (int c = 0; c < 4; c++) begin
          int n;
          n = 4 * job_index + c;
          descs[c] = '{tile_x: positions[n], tile_y: positions[(n + 3) % 8], camera_mask: 1 << c};
          for (int s = 0; s < 4; s++)
            load_entry(8 * c + s, grid_entry(scene, descs[c].tile_x, descs[c].tile_y, 8 * c,
                                             8 * ((c + 2) % 5)));
          note($sformatf("camera %0d at tile x %0d, y %0d", c, descs[c].tile_x, descs[c].tile_y));
        end

        // Run the four tiles as one job
        foreach (descs[c])
          push(descs[c]);
        start(4);
        finish_job(40000);
      end
    endtask

    task run();
      void'($value$plusargs("test=%s", test_name));
      void'($value$plusargs("seed=%d", run_seed));
      rng = new(longint'(run_seed));
      memory = new(run_seed);
      standard_bases();
      clear_mirror();
      note($sformatf("seed %0d, clk period %0.3f ns", run_seed, period_ns));
      power_on();
      case (test_name)
        "workload": run_workload();
        "misses": run_misses();
        "backpressure": run_backpressure();
        "commands": run_commands();
        "edges": run_edges();
        "shapes": run_shapes();
        "frames": run_frames();
        "resets_alone": run_resets_alone();
        "resets_together": run_resets_together();
        "registers": run_registers();
        "grid": run_grid();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
      finish_run();
    endtask

    function new(virtual bevp_tb_if bus);
      super.new(bus);
    endfunction

  endclass

endpackage
