// BEVP range-bit bench: runs of the project's own
//
// This package stands in for tb/bevp_runs_pkg.sv in a build of its own
// (scripts/wrap_bench.sh), so that the bench top, agents, scoreboard and
// model of tb/ are used unchanged with runs that tb/ does not have. It has
// the same package and class names because tb/bevp_tb.sv names them.

package bevp_runs_pkg;

  import bevp_model_pkg::*;
  import bevp_tb_pkg::*;
  import bevp_bench_pkg::*;

  class bevp_runs extends bevp_bench;

    //--------------------------------------------------------------------------
    // Coordinates one bit above the 15-bit coordinate
    //
    // The projection keeps 15 bits of each coordinate, 9 integer and 6
    // fraction bits, and marks a sample off the map when its product has a
    // bit at or above the coordinate's bit 15. A pixel coordinate from 512 to
    // 1,023 sets bit 15 and no bit above it. Truncated to 15 bits it lands at
    // the coordinate less 512, which is on the map when it is at most the
    // last valid row or column, so only bit 15 tells such a sample off the
    // map. The entries below put whole slices there: in x alone, in y alone,
    // and in both, at scales of 700 to 12,000 (normalization shifts 9 to 13),
    // on a 16 x 16 and on a 512 x 512 pixel map. Less 512, the coordinates
    // reach the last valid row or column (14 and 510) and one past it. The
    // model marks every such sample invalid, and every stream beat is
    // compared with the model.

    task run_wraps();
      descriptor_t tile_a;
      descriptor_t tile_b;
      descriptor_t tile_c;
      descriptor_t tile_d;

      watchdog_cycles = 80000;
      tile_a = '{tile_x: 1, tile_y: 1, camera_mask: 6'b000001};
      tile_b = '{tile_x: 3, tile_y: 0, camera_mask: 6'b000010};
      tile_c = '{tile_x: 5, tile_y: 7, camera_mask: 6'b000100};
      tile_d = '{tile_x: 90, tile_y: 33, camera_mask: 6'b001000};
      address_ready_percent = 80;
      latency_min = 4;
      latency_max = 20;
      beat_gap_percent = 10;

      // 16 x 16 pixel map, last valid row and column 14
      //   camera 0 (shift 12): y from 512 to 522, x from 512 to 522, both on
      //             the map, and y from 512 to 526 (526 is row 14 less 512)
      load_entry(0, relative_entry(1, 1, 4096, 1.5, 0.0, 1.0, 0.0, 1.5, 512.3, 0.0, 0.0, 1.0));
      load_entry(1, relative_entry(1, 1, 4096, 1.5, 0.0, 512.3, 0.0, 1.5, 1.0, 0.0, 0.0, 1.0));
      load_entry(2, relative_entry(1, 1, 4096, 1.5, 0.0, 1.2, 0.0, 1.5, 1.3, 0.0, 0.0, 1.0));
      load_entry(3, relative_entry(1, 1, 4096, 0.5, 0.0, 2.0, 0.0, 2.0, 512.5, 0.0, 0.0, 1.0));
      //   camera 1: y from 516 to 523 with perspective (shift 9), x from 511
      //             to 527 (527 is one past column 14; shift 13), x and y
      //             from 513 to 526 with perspective (shift 10), and on the
      //             map (shift 13)
      load_entry(8, relative_entry(3, 0, 700, 1.5, 0.1, 3.0, 0.1, 1.2, 520.0, 0.0015, 0.0015, 1.0));
      load_entry(9, relative_entry(3, 0, 12000, 2.2, 0.0, 511.8, 0.0, 1.2, 4.0, 0.0, 0.0, 1.0));
      load_entry(10, relative_entry(3, 0, 2000, 1.0, 0.2, 516.0, 0.2, 1.0, 516.0, -0.001, 0.001, 1.0));
      load_entry(11, relative_entry(3, 0, 12000, 1.0, 0.0, 3.5, 0.5, 1.5, 2.5, 0.0, 0.0, 1.0));

      load_settings(4, 2, 2, bases);
      push(tile_a);
      push(tile_b);
      start(2);
      finish_job(40000);

      // 512 x 512 pixel map, last valid row and column 510
      //   camera 2 (shift 12): y from 700 to 710, x from 900 to 911, y from
      //             1,021 to 1,023 (1,022 is row 510 less 512, 1,023 one
      //             past it), and y from 1,024 to 1,034, which sets bit 16. No
      //             slice is on the map, so every cell of tile c is empty.
      load_entry(16, relative_entry(5, 7, 4096, 1.5, 0.0, 100.4, 0.0, 1.5, 700.3, 0.0, 0.0, 1.0));
      load_entry(17, relative_entry(5, 7, 4096, 1.5, 0.0, 900.6, 0.0, 1.5, 200.2, 0.0, 0.0, 1.0));
      load_entry(18, relative_entry(5, 7, 4096, 1.5, 0.0, 300.1, 0.0, 0.3, 1021.1, 0.0, 0.0, 1.0));
      load_entry(19, relative_entry(5, 7, 4096, 1.5, 0.0, 40.9, 0.0, 1.5, 1024.4, 0.0, 0.0, 1.0));
      //   camera 3: x from 1,021 to 1,023 (shift 13), x and y from 600 and
      //             800 (shift 9), on the map (shift 10), and x and y from
      //             1,023 to 1,033 (shift 12)
      load_entry(24, relative_entry(90, 33, 9000, 0.3, 0.0, 1021.1, 0.0, 1.5, 60.6, 0.0, 0.0, 1.0));
      load_entry(25, relative_entry(90, 33, 700, 1.2, 0.0, 600.5, 0.0, 1.2, 800.5, 0.0, 0.0, 1.0));
      load_entry(26, relative_entry(90, 33, 2000, 1.5, 0.0, 250.5, 0.0, 1.5, 350.5, 0.0, 0.0, 1.0));
      load_entry(27, relative_entry(90, 33, 4096, 1.5, 0.0, 1023.5, 0.0, 1.5, 1023.5, 0.0, 0.0, 1.0));

      load_settings(4, 64, 64, bases);
      push(tile_c);
      push(tile_d);
      start(2);
      finish_job(40000);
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
        "wraps": run_wraps();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
      finish_run();
    endtask

    function new(virtual bevp_tb_if bus);
      super.new(bus);
    endfunction

  endclass

endpackage
