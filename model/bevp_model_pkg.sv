// BEVP reference model

package bevp_model_pkg;

  localparam int CAMERAS = 6;
  localparam int ENTRIES = 64;
  localparam int CELLS = 64;
  localparam int PASSES = 2;
  localparam int LANES = 16;
  localparam int BEATS = CELLS * PASSES;
  localparam int HALF_TILE_BYTES = 1024;

  typedef logic [255:0] entry_t;
  typedef logic [255:0] beat_t;
  typedef entry_t table_t [ENTRIES];
  typedef beat_t tile_t [BEATS];
  typedef longint unsigned address_list_t [$];

  typedef struct {
    int slices;
    int width_tiles;
    int height_tiles;
    longint unsigned camera_base [CAMERAS];
  } job_t;

  typedef struct {
    int tile_x;
    int tile_y;
    int camera_mask;
  } descriptor_t;

  typedef struct {
    longint u_num;
    longint v_num;
    longint d;
    int p;
    longint y;
    longint u;
    longint v;
    longint x0;
    longint y0;
    int fx;
    int fy;
    bit valid;
  } sample_t;

  // Feature memory as the AXI4 read port sees it. The bench extends this
  // class, so the model and the subordinate read the same contents.
  virtual class feature_memory;
    pure virtual function beat_t read_beat(longint unsigned address);
    pure virtual function bit fetch_fails(longint unsigned half_tile_address);
  endclass

  // Rounding and saturation

  function automatic longint rne(longint x, int k);
    longint q;
    longint r;
    longint half;
    q = x >>> k;
    r = x - (q <<< k);
    half = 64'sd1 <<< (k - 1);
    if (r > half || (r == half && q[0]))
      q = q + 1;
    return q;
  endfunction

  function automatic longint sat8(longint x);
    if (x > 127)
      return 127;
    if (x < -128)
      return -128;
    return x;
  endfunction

  // Tables

  function automatic longint seed(int i);
    longint divisor;
    divisor = 129 + 2 * i;
    return ((64'sd1 <<< 24) + divisor) / (2 * divisor);
  endfunction

  function automatic longint count_recip(longint c);
    return ((64'sd1 <<< 17) + c) / (2 * c);
  endfunction

  // Homography entries

  function automatic longint coefficient(entry_t entry, int k);
    logic signed [23:0] h;
    h = entry[24 * k +: 24];
    return longint'(h);
  endfunction

  function automatic entry_t make_entry(longint h [9]);
    entry_t entry;
    entry = '0;
    for (int k = 0; k < 9; k++)
      entry[24 * k +: 24] = h[k][23:0];
    return entry;
  endfunction

  // Reciprocal of the denominator

  function automatic void reciprocal(input longint d, output int p, output longint y);
    longint m;
    longint s;
    longint t;
    longint e;
    int i;

    // Normalize to a 17-bit mantissa
    p = 0;
    for (int b = 0; b < 34; b++)
      if (d[b])
        p = b;
    if (p >= 16)
      m = d >> (p - 16);
    else
      m = d << (16 - p);

    // Seed and one Newton-Raphson step
    i = int'((m >> 10) & 63);
    s = seed(i);
    t = m * s;
    e = (64'sd1 <<< 33) - t;
    y = (s * e) >> 32;
  endfunction

  // Projection of one cell by one entry

  function automatic sample_t project(entry_t entry, int cell_x, int cell_y,
                                      int width_tiles, int height_tiles);
    sample_t sample;
    longint h [9];
    for (int k = 0; k < 9; k++)
      h[k] = coefficient(entry, k);

    sample = '{default: 0};
    sample.u_num = h[0] * cell_x + h[1] * cell_y + h[2];
    sample.v_num = h[3] * cell_x + h[4] * cell_y + h[5];
    sample.d = h[6] * cell_x + h[7] * cell_y + h[8];
    if (sample.d <= 0)
      return sample;

    reciprocal(sample.d, sample.p, sample.y);
    sample.u = (sample.u_num * sample.y) >>> (sample.p + 10);
    sample.v = (sample.v_num * sample.y) >>> (sample.p + 10);
    sample.x0 = sample.u >>> 6;
    sample.y0 = sample.v >>> 6;
    sample.fx = int'(sample.u & 63);
    sample.fy = int'(sample.v & 63);
    sample.valid = sample.x0 >= 0 && sample.x0 <= 8 * width_tiles - 2
                && sample.y0 >= 0 && sample.y0 <= 8 * height_tiles - 2;
    return sample;
  endfunction

  // Feature map layout

  function automatic longint unsigned half_tile_address(longint unsigned base, int width_tiles,
                                                        longint x, longint y, int half);
    longint unsigned tile;
    tile = longint'(y / 8) * width_tiles + longint'(x / 8);
    return base + (tile * 2 + longint'(half)) * HALF_TILE_BYTES;
  endfunction

  function automatic logic [127:0] pixel(feature_memory memory, longint unsigned base,
                                         int width_tiles, longint x, longint y, int half);
    longint unsigned address;
    beat_t beat;
    address = half_tile_address(base, width_tiles, x, y, half)
            + longint'((y % 8) * 8 + (x % 8)) * 16;
    beat = memory.read_beat(address & ~64'd31);
    return address[4] ? beat[255:128] : beat[127:0];
  endfunction

  // Half tiles of a footprint in the order P00, P01, P10, P11, repeats removed

  function automatic address_list_t footprint_tiles(longint unsigned base, int width_tiles,
                                                    sample_t sample, int half);
    address_list_t tiles;
    for (longint corner = 0; corner < 4; corner++) begin
      longint unsigned address;
      bit seen;
      address = half_tile_address(base, width_tiles, sample.x0 + corner % 2,
                                  sample.y0 + corner / 2, half);
      seen = 0;
      foreach (tiles[n])
        if (tiles[n] == address)
          seen = 1;
      if (!seen)
        tiles.push_back(address);
    end
    return tiles;
  endfunction

  // Interpolation of one channel

  function automatic longint interpolate(longint p00, longint p01, longint p10, longint p11,
                                         longint fx, longint fy);
    longint a;
    longint b;
    longint s;
    a = p00 * (64 - fx) + p01 * fx;
    b = p10 * (64 - fx) + p11 * fx;
    s = a * (64 - fy) + b * fy;
    return rne(s, 8);
  endfunction

  // Results of one cell and pass

  function automatic longint max_result(int count, longint max_value);
    return count == 0 ? 0 : sat8(rne(max_value, 4));
  endfunction

  function automatic longint mean_result(int count, longint sum);
    return count == 0 ? 0 : sat8(rne(sum * count_recip(count), 20));
  endfunction

  // Valid samples of one cell in the order of the sequencer: cameras of the
  // mask in ascending order, then slices

  typedef struct {
    int camera;
    sample_t sample;
  } visit_t;

  typedef visit_t visit_list_t [$];

  function automatic visit_list_t cell_samples(table_t hom_table, job_t job, descriptor_t desc,
                                               int cell_index);
    visit_list_t visits;
    for (int camera = 0; camera < CAMERAS; camera++) begin
      if (!desc.camera_mask[camera])
        continue;
      for (int slice = 0; slice < job.slices; slice++) begin
        sample_t sample;
        sample = project(hom_table[camera * 8 + slice], 8 * desc.tile_x + cell_index % 8,
                         8 * desc.tile_y + cell_index / 8, job.width_tiles, job.height_tiles);
        if (sample.valid)
          visits.push_back('{camera, sample});
      end
    end
    return visits;
  endfunction

  // Expected stream beats of one tile

  function automatic void expected_tile(input table_t hom_table, input job_t job,
                                        input descriptor_t desc, input feature_memory memory,
                                        output tile_t beats);
    for (int pass = 0; pass < PASSES; pass++) begin
      for (int cell_index = 0; cell_index < CELLS; cell_index++) begin
        visit_list_t visits;
        int count;
        longint max_value [LANES];
        longint sum [LANES];
        beat_t beat;

        count = 0;
        foreach (sum[k]) begin
          sum[k] = 0;
          max_value[k] = 0;
        end

        // Pool the samples of the cell
        visits = cell_samples(hom_table, job, desc, cell_index);
        foreach (visits[v]) begin
          address_list_t tiles;
          logic [127:0] corner [4];
          longint unsigned base;
          sample_t sample;
          bit failed;

          sample = visits[v].sample;
          base = job.camera_base[visits[v].camera];
          tiles = footprint_tiles(base, job.width_tiles, sample, pass);
          failed = 0;
          foreach (tiles[n])
            if (memory.fetch_fails(tiles[n]))
              failed = 1;
          if (failed)
            continue;

          for (longint n = 0; n < 4; n++)
            corner[n] = pixel(memory, base, job.width_tiles, sample.x0 + n % 2,
                              sample.y0 + n / 2, pass);
          for (int k = 0; k < LANES; k++) begin
            longint value;
            value = interpolate(longint'($signed(corner[0][8 * k +: 8])),
                                longint'($signed(corner[1][8 * k +: 8])),
                                longint'($signed(corner[2][8 * k +: 8])),
                                longint'($signed(corner[3][8 * k +: 8])),
                                sample.fx, sample.fy);
            if (count == 0 || value > max_value[k])
              max_value[k] = value;
            sum[k] = sum[k] + value;
          end
          count++;
        end

        // Form the maximum and mean words
        for (int k = 0; k < LANES; k++) begin
          beat[8 * k +: 8] = 8'(max_result(count, max_value[k]));
          beat[128 + 8 * k +: 8] = 8'(mean_result(count, sum[k]));
        end
        beats[pass * CELLS + cell_index] = beat;
      end
    end
  endfunction

  // Half tiles that a tile looks up, in the order of its samples

  function automatic address_list_t tile_lookups(table_t hom_table, job_t job,
                                                 descriptor_t desc);
    address_list_t lookups;
    bit listed [longint unsigned];
    for (int pass = 0; pass < PASSES; pass++)
      for (int cell_index = 0; cell_index < CELLS; cell_index++) begin
        visit_list_t visits;
        visits = cell_samples(hom_table, job, desc, cell_index);
        foreach (visits[v]) begin
          address_list_t tiles;
          tiles = footprint_tiles(job.camera_base[visits[v].camera], job.width_tiles,
                                  visits[v].sample, pass);
          foreach (tiles[n])
            if (!listed.exists(tiles[n])) begin
              listed[tiles[n]] = 1;
              lookups.push_back(tiles[n]);
            end
        end
      end
    return lookups;
  endfunction

endpackage
