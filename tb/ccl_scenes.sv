// ============================================================================
// ccl_scenes.sv : range scenes and configuration sets for the testbench
// ============================================================================
package ccl_scenes;

  import ccl_pkg::*;
  import ccl_model::*;

  // Two ranges that link weakly but not strongly at the reset thresholds,
  // in both directions, and strongly to themselves
  localparam bit [15:0] NEAR_A = 16'd5000;
  localparam bit [15:0] NEAR_B = 16'd5300;

  localparam real METRE         = 250.0;
  localparam real SENSOR_HEIGHT = 1.8;
  localparam real H_SPACING     = 0.006109;
  localparam real V_SPACING     = 0.006981;

  // ------------------------------------------------------------------------
  // Configuration sets
  // ------------------------------------------------------------------------
  // Register reset values as the interface specification lists them
  localparam bit [31:0] RESET_BEAM_H = 32'hFFFF_0190;
  localparam bit [31:0] RESET_BEAM_V = 32'hFFFE_01CA;
  localparam bit [31:0] RESET_STRONG = 32'h00CD_02D2;
  localparam bit [31:0] RESET_WEAK   = 32'h0266_0166;

  localparam config_t CONFIG_SPEC_RESET = '{
    cos_v: RESET_BEAM_V[31:16], sin_v: RESET_BEAM_V[15:0],
    cos_h: RESET_BEAM_H[31:16], sin_h: RESET_BEAM_H[15:0],
    k_weak: RESET_WEAK[31:16], tan_weak: RESET_WEAK[15:0],
    k_strong: RESET_STRONG[31:16], tan_strong: RESET_STRONG[15:0]};

  // Thresholds 12 and 6 degrees, depth ratios 0.04 and 0.12
  localparam config_t CONFIG_A = '{
    cos_v: 16'd65534, sin_v: 16'd457, cos_h: 16'd65535, sin_h: 16'd400,
    k_weak: 16'd492, tan_weak: 16'd430, k_strong: 16'd164, tan_strong: 16'd871};

  // Thresholds 8 and 4 degrees, depth ratios 0.06 and 0.20
  localparam config_t CONFIG_B = '{
    cos_v: 16'd65534, sin_v: 16'd457, cos_h: 16'd65535, sin_h: 16'd400,
    k_weak: 16'd819, tan_weak: 16'd286, k_strong: 16'd246, tan_strong: 16'd576};

  // Spacings 0.20 and 0.50 degrees, thresholds 14 and 7 degrees, ratios 0.03 and 0.10
  localparam config_t CONFIG_C = '{
    cos_v: 16'd65533, sin_v: 16'd572, cos_h: 16'd65535, sin_h: 16'd229,
    k_weak: 16'd410, tan_weak: 16'd512, k_strong: 16'd123, tan_strong: 16'd1024};

  function automatic bit [31:0] beam_h_word(config_t c);  return {c.cos_h, c.sin_h};           endfunction
  function automatic bit [31:0] beam_v_word(config_t c);  return {c.cos_v, c.sin_v};           endfunction
  function automatic bit [31:0] strong_word(config_t c);  return {c.k_strong, c.tan_strong};   endfunction
  function automatic bit [31:0] weak_word(config_t c);    return {c.k_weak, c.tan_weak};       endfunction

  function automatic config_t config_of(bit [31:0] beam_h, bit [31:0] beam_v,
                                        bit [31:0] strong_thr, bit [31:0] weak_thr);
    config_t c;
    {c.cos_h, c.sin_h}         = beam_h;
    {c.cos_v, c.sin_v}         = beam_v;
    {c.k_strong, c.tan_strong} = strong_thr;
    {c.k_weak, c.tan_weak}     = weak_thr;
    return c;
  endfunction

  function automatic string config_text(config_t c);
    return $sformatf("h %0d/%0d v %0d/%0d strong %0d/%0d weak %0d/%0d",
                     c.sin_h, c.cos_h, c.sin_v, c.cos_v,
                     c.tan_strong, c.k_strong, c.tan_weak, c.k_weak);
  endfunction

  // ------------------------------------------------------------------------
  // Pseudo-random source, independent of the simulator's seeding
  // ------------------------------------------------------------------------
  class random_source;
    bit [31:0] state;

    function new(int unsigned seed);
      state = seed * 32'h9E37_79B9 + 32'h7F4A_7C15;
      if (state == 0) state = 32'h1;
      repeat (8) void'(next());
    endfunction

    function bit [31:0] next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int below(int n);
      if (n <= 1) return 0;
      return int'(next() % 32'(n));
    endfunction

    function int between(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit per_mille(int chance);
      return below(1000) < chance;
    endfunction

    function real uniform();
      return real'(next()) / 4294967296.0;
    endfunction
  endclass

  // ------------------------------------------------------------------------
  // Painting helpers
  // ------------------------------------------------------------------------
  function automatic bit [15:0] units(real metres);
    real u = metres * METRE;
    if (u < 1.0) return 16'd1;
    if (u > 65535.0) return 16'd65535;
    return 16'(int'(u));
  endfunction

  function automatic bit [15:0] other_near(bit [15:0] value);
    return (value == NEAR_A) ? NEAR_B : NEAR_A;
  endfunction

  // Checkerboard of the two near ranges: every neighbour pair is weak only
  function automatic bit [15:0] board_value(int row, int column);
    return ((row + column) % 2 == 0) ? NEAR_A : NEAR_B;
  endfunction

  function automatic void paint_board(scene s, int row, int column);
    if (row < 0 || row >= ROWS || column < 0 || column >= COLUMNS) return;
    s.set_range(row, column, board_value(row, column));
  endfunction

  // A flipped pixel equals all its neighbours, so it links strongly
  function automatic void flip(scene s, int row, int column);
    s.set_range(row, column, other_near(board_value(row, column)));
  endfunction

  function automatic void scatter_reserved(scene s, random_source rnd);
    for (int p = 0; p < PIXELS; p++) s.word[p][31:19] = 13'(rnd.next());
  endfunction

  // ------------------------------------------------------------------------
  // Lidar-like street scene
  // ------------------------------------------------------------------------
  function automatic scene lidar_scene(random_source rnd, int index);
    scene s = new($sformatf("lidar %0d", index));
    real  depth [ROWS][COLUMNS];
    real  ripple [COLUMNS];
    real  walk;
    int   horizon;
    int   objects;

    horizon = 14 + rnd.below(8);
    for (int y = 0; y < ROWS; y++)
      for (int x = 0; x < COLUMNS; x++) depth[y][x] = 0.0;

    // Ground with a gentle ripple
    walk = 0.0;
    for (int x = 0; x < COLUMNS; x++) begin
      walk = 0.9 * walk + 0.004 * (rnd.uniform() - 0.5);
      ripple[x] = walk;
    end
    for (int y = horizon + 1; y < ROWS; y++)
      for (int x = 0; x < COLUMNS; x++) begin
        real angle = (y - horizon) * V_SPACING + ripple[x];
        real r;
        if (angle <= 0.0) continue;
        r = SENSOR_HEIGHT / angle;
        r = r * (1.0 + 0.003 * (rnd.uniform() - 0.5));
        if (r <= 80.0) depth[y][x] = r;
      end

    // Objects, drawn nearest wins
    objects = 6 + rnd.below(9);
    for (int o = 0; o < objects; o++) begin
      int  kind = rnd.below(6);
      real r, width, height, noise, curve, slope, hole;
      int  centre, half, top, bottom;

      case (kind)
        0: begin width = 4.5;  height = 1.5;  r = 5.0 + 35.0 * rnd.uniform(); noise = 0.01; curve = 0.3; hole = 0.0; end
        1: begin width = 0.6;  height = 1.8;  r = 3.0 + 25.0 * rnd.uniform(); noise = 0.02; curve = 0.1; hole = 0.0; end
        2: begin width = 0.3;  height = 6.0;  r = 6.0 + 40.0 * rnd.uniform(); noise = 0.01; curve = 0.0; hole = 0.0; end
        3: begin width = 25.0; height = 12.0; r = 35.0 + 40.0 * rnd.uniform(); noise = 0.03; curve = 0.0; hole = 0.02; end
        4: begin width = 3.0;  height = 6.0;  r = 8.0 + 30.0 * rnd.uniform(); noise = 0.45; curve = 0.0; hole = 0.25; end
        default: begin width = 2.5; height = 3.5; r = 6.0 + 30.0 * rnd.uniform(); noise = 0.01; curve = 0.2; hole = 0.0; end
      endcase
      slope  = (kind == 3) ? 0.08 * (rnd.uniform() - 0.5) : 0.0;
      centre = rnd.below(COLUMNS);
      half   = int'(width / (r * H_SPACING) / 2.0);
      bottom = horizon + int'(SENSOR_HEIGHT / (r * V_SPACING));
      top    = horizon - int'((height - SENSOR_HEIGHT) / (r * V_SPACING));
      if (bottom > ROWS - 1) bottom = ROWS - 1;
      if (top < 0) top = 0;

      for (int y = top; y <= bottom; y++)
        for (int x = centre - half; x <= centre + half; x++) begin
          real d, offset;
          if (x < 0 || x >= COLUMNS) continue;
          offset = (half > 0) ? real'(x - centre) / real'(half) : 0.0;
          d = r + curve * offset * offset + slope * (x - centre) + noise * (rnd.uniform() - 0.5);
          if (hole > 0.0 && rnd.uniform() < hole) d = -1.0;
          // glass in the upper part of cars
          if (kind == 0 && y < top + (bottom - top) / 3 && offset > -0.6 && offset < 0.6) d = -1.0;
          if (d < 0.0) begin
            if (depth[y][x] == 0.0 || r < depth[y][x]) depth[y][x] = -1.0;
          end else if (depth[y][x] <= 0.0 || d < depth[y][x]) depth[y][x] = d;
        end
    end

    // Rain in the sky and detector dropouts
    for (int y = 0; y < ROWS; y++)
      for (int x = 0; x < COLUMNS; x++) begin
        if (depth[y][x] == 0.0 && y <= horizon && rnd.per_mille(3))
          depth[y][x] = 2.0 + 28.0 * rnd.uniform();
        if (rnd.per_mille(15)) depth[y][x] = -1.0;
      end

    for (int y = 0; y < ROWS; y++)
      for (int x = 0; x < COLUMNS; x++) begin
        int p = y * COLUMNS + x;
        if (depth[y][x] > 0.0) s.set_range(y, x, units(depth[y][x]));
        else if (depth[y][x] < 0.0 && rnd.below(2) == 1) begin
          s.word[p][15:0] = 16'(rnd.next());
          s.word[p][16] = 1'b0;
        end
      end
    return s;
  endfunction

  // ------------------------------------------------------------------------
  // Random blocks, noise, empty rows and invalid returns
  // ------------------------------------------------------------------------
  function automatic scene random_scene(random_source rnd, int index);
    scene s = new($sformatf("random %0d", index));
    int   blocks = 5 + rnd.below(30);
    int   drop = (rnd.below(3) == 0) ? 0 : rnd.below(80);
    int   salt = rnd.below(12);
    int   empty_rows = rnd.below(8);

    if (rnd.below(2) == 1) begin
      int base = rnd.between(12000, 20000);
      for (int y = 0; y < ROWS; y++)
        for (int x = 0; x < COLUMNS; x++)
          s.set_range(y, x, 16'(base + rnd.between(-400, 400)));
    end

    for (int b = 0; b < blocks; b++) begin
      int height = 1 + rnd.below(30);
      int width  = 1 + rnd.below(60);
      int top    = rnd.below(ROWS);
      int left   = rnd.below(COLUMNS);
      int base   = (rnd.below(8) == 0) ? rnd.between(1, 65535) : rnd.between(300, 20000);
      int mode   = rnd.below(4);
      int spread = (mode == 0) ? 0 : (mode == 1) ? base / 500 : (mode == 2) ? base / 30 : base / 6;
      int slope  = rnd.between(-20, 20);
      for (int y = top; y < top + height && y < ROWS; y++)
        for (int x = left; x < left + width && x < COLUMNS; x++) begin
          int v = base + slope * (x - left) + rnd.between(-spread, spread);
          if (v < 1) v = 1;
          if (v > 65535) v = 65535;
          s.set_range(y, x, 16'(v));
        end
    end

    for (int y = 0; y < ROWS; y++)
      for (int x = 0; x < COLUMNS; x++) begin
        int p = y * COLUMNS + x;
        if (rnd.per_mille(salt)) s.set_range(y, x, 16'(rnd.between(1, 65535)));
        if (rnd.per_mille(drop)) begin
          s.word[p][15:0] = (rnd.below(2) == 1) ? 16'(rnd.next()) : 16'd0;
          s.word[p][16] = (s.word[p][15:0] == 0) ? rnd.below(2) == 1 : 1'b0;
        end
      end

    // Rows with no returns, some with range bits left behind
    for (int e = 0; e < empty_rows; e++) begin
      int y = rnd.below(ROWS);
      bit garbage = rnd.below(2) == 1;
      for (int x = 0; x < COLUMNS; x++) begin
        int p = y * COLUMNS + x;
        s.word[p][15:0] = garbage ? 16'(rnd.next()) : 16'd0;
        s.word[p][16] = garbage ? 1'b0 : rnd.below(2) == 1;
      end
    end

    scatter_reserved(s, rnd);
    return s;
  endfunction

  // ------------------------------------------------------------------------
  // Runs and gaps under a weakly linked upper row (write-back forwarding)
  // ------------------------------------------------------------------------
  function automatic scene merge_scene(random_source rnd, int index);
    scene s = new($sformatf("merges %0d", index));
    for (int band = 0; band + 3 < ROWS; band += 4) begin
      int x = rnd.below(3);
      while (x < COLUMNS - 24) begin
        bit skip = rnd.below(2) == 1;
        int runs = 2 + rnd.below(2);
        int start [4];
        int length [4];
        int width = 0;
        int lower = band + 2;
        int upper = band + 1;

        for (int k = 0; k < runs; k++) begin
          if (k > 0) width += 1 + rnd.below(5);
          start[k] = x + width;
          length[k] = 1 + rnd.below(3);
          width += length[k];
        end

        // upper row: one weakly linked run, or a run that merges into an older one
        for (int c = x; c < x + width; c++) paint_board(s, upper, c);
        if (!skip) begin
          int middle = x + 1 + rnd.below(width - 1);
          for (int c = middle; c < x + width; c++) paint_board(s, band, c);
        end

        // lower row: runs with weak links, some seeded by one flipped pixel
        for (int k = 0; k < runs; k++) begin
          for (int c = start[k]; c < start[k] + length[k]; c++) paint_board(s, lower, c);
          if (rnd.below(100) < 35) flip(s, lower, start[k] + rnd.below(length[k]));
        end
        x += width + 1 + rnd.below(2);
      end
    end
    return s;
  endfunction

  // Dense short runs of the two near ranges and a far one
  function automatic scene texture_scene(random_source rnd, int index, int empty_per_mille);
    scene s = new($sformatf("texture %0d", index));
    for (int y = 0; y < ROWS; y++)
      for (int x = 0; x < COLUMNS; x++) begin
        int pick = rnd.below(1000);
        if (pick < empty_per_mille) continue;
        if (pick < empty_per_mille + 30) s.set_range(y, x, 16'd9000);
        else if (rnd.below(12) == 0) s.set_range(y, x, other_near(board_value(y, x)));
        else s.set_range(y, x, board_value(y, x));
      end
    return s;
  endfunction

  // ------------------------------------------------------------------------
  // Staircases: bars started right to left, swept by one run
  // ------------------------------------------------------------------------
  // Bars j = 0..steps at columns left + 2j + 1 start at rows top + steps - j
  function automatic void mini_staircase(scene s, random_source rnd, int top, int left,
                                         int steps, bit follow_row, int seed_chance);
    int sweep = top + steps + 1;
    int right = left + 2 * steps + 2;
    for (int j = 0; j <= steps; j++)
      for (int y = top + steps - j; y <= top + steps; y++) paint_board(s, y, left + 2 * j + 1);
    for (int c = left; c <= right; c++) paint_board(s, sweep, c);
    if (follow_row)
      for (int c = left; c <= right; c++) paint_board(s, sweep + 1, c);
    if (rnd.below(100) < seed_chance) begin
      int j = rnd.below(steps + 1);
      flip(s, top + steps - j + rnd.below(j + 1), left + 2 * j + 1);
    end
    if (rnd.below(100) < seed_chance / 2) flip(s, sweep, left + rnd.below(right - left + 1));
  endfunction

  function automatic scene chains_scene(random_source rnd, int index);
    scene s = new($sformatf("chains %0d", index));
    int   top = 0;
    while (top + 7 <= ROWS) begin
      int steps = 1 + rnd.below(3);
      bit alone = rnd.below(4) == 0;
      int left = rnd.below(4);
      while (left + 2 * steps + 3 < COLUMNS) begin
        mini_staircase(s, rnd, top, left, steps, rnd.below(3) != 0, 60);
        if (alone) break;
        left += 2 * steps + 4 + rnd.below(14);
      end
      top += steps + 4;
    end
    return s;
  endfunction

  // Sixty bars with labels falling to the right, one sweep row, two rows of look-ups
  function automatic scene staircase_scene(random_source rnd, int index, bit uniform_range,
                                           int seed_row, int seed_column);
    scene s = new($sformatf("staircase %0d", index));
    for (int j = 0; j < 60; j++)
      for (int y = 59 - j; y <= 60; y++)
        s.set_range(y, 4 * j + 2, uniform_range ? NEAR_A : board_value(y, 4 * j + 2));
    for (int y = 61; y < ROWS; y++)
      for (int x = 0; x < COLUMNS; x++)
        s.set_range(y, x, uniform_range ? NEAR_A : board_value(y, x));
    if (seed_row >= 0) flip(s, seed_row, seed_column);
    return s;
  endfunction

  // ------------------------------------------------------------------------
  // Label exhaustion
  // ------------------------------------------------------------------------
  function automatic scene exhaustion_scene(random_source rnd, int index);
    scene s = new($sformatf("exhaustion %0d", index));

    // seeded bar at columns 20-21 and an unseeded bar at column 60, both started early
    for (int y = 0; y <= 40; y++) begin
      s.set_range(y, 20, NEAR_A);
      s.set_range(y, 21, NEAR_A);
      paint_board(s, y, 60);
    end
    // seeded block at the right edge
    for (int y = 0; y <= 51; y++)
      for (int x = 250; x < COLUMNS; x++) s.set_range(y, x, 16'd12000);

    // isolated returns use up the labels by about row 10
    for (int y = 0; y <= 12; y++)
      for (int x = 24; x < 246; x++)
        if ((x + y) % 2 == 0 && x != 60 && x != 59 && x != 61) s.set_range(y, x, 16'(3000 + 7 * x));

    // after exhaustion: runs that start unlabelled, then touch the early classes
    for (int x = 10; x <= 40; x++) s.set_range(20, x, NEAR_A);
    for (int x = 12; x <= 30; x++) s.set_range(41, x, NEAR_A);
    for (int x = 50; x <= 59; x++) s.set_range(30, x, board_value(30, 60));
    for (int x = 61; x <= 70; x++) paint_board(s, 30, x);
    for (int x = 30; x <= 255; x++) s.set_range(52, x, 16'd12000);
    for (int y = 42; y <= 51; y++) s.set_range(y, 30, 16'd12000);
    for (int x = 100; x <= 140; x++) begin
      s.set_range(60, x, NEAR_A);
      s.set_range(61, x, NEAR_A);
    end
    for (int y = 55; y < ROWS; y++)
      for (int x = 160; x < 250; x += 3) s.set_range(y, x, 16'(2000 + 11 * y));
    return s;
  endfunction

  // ------------------------------------------------------------------------
  // Threshold probes: a triple x x y is labelled at y when x-y links,
  // a pair x y is labelled when x-y links strongly
  // ------------------------------------------------------------------------
  function automatic bit [15:0] probe_far(random_source rnd, int near);
    real ratio = 0.01 * (30.0 ** rnd.uniform());
    int  far = int'(near * (1.0 + ratio)) + rnd.below(2);
    return (far > 65535) ? 16'd65535 : 16'(far);
  endfunction

  function automatic void probe(scene s, random_source rnd, int row, int column,
                                int row_step, int column_step, bit triple);
    int        near = rnd.between(300, 20000);
    bit [15:0] far = probe_far(rnd, near);
    bit        swap = rnd.below(2) == 1;
    bit [15:0] first = swap ? far : 16'(near);
    bit [15:0] last = swap ? 16'(near) : far;
    s.set_range(row, column, first);
    if (triple) begin
      s.set_range(row + row_step, column + column_step, first);
      s.set_range(row + 2 * row_step, column + 2 * column_step, last);
    end else
      s.set_range(row + row_step, column + column_step, last);
  endfunction

  function automatic scene probe_scene(random_source rnd, int index);
    scene s = new($sformatf("probes %0d", index));
    for (int y = 0; y < 4; y += 2)
      for (int x = 0; x + 3 < COLUMNS; x += 4) probe(s, rnd, y, x, 0, 1, (x / 4 + y / 2) % 2 == 0);
    for (int y = 5; y < 21; y += 4)
      for (int x = 0; x < COLUMNS; x += 3) probe(s, rnd, y, x, 1, 0, (x / 3 + y / 4) % 2 == 0);
    return s;
  endfunction

  // Probes above row 32, a street scene below
  function automatic scene mixed_scene(random_source rnd, int index);
    scene s = probe_scene(rnd, index);
    scene street = lidar_scene(rnd, index);
    s.name = $sformatf("probes and street %0d", index);
    for (int p = 32 * COLUMNS; p < PIXELS; p++) s.word[p] = street.word[p];
    return s;
  endfunction

  // ------------------------------------------------------------------------
  // Merges that meet look-ups in flight
  // ------------------------------------------------------------------------
  // Each band holds one pattern. The distance from the merging pixel to the
  // position whose upper label is being looked up is swept over a few
  // columns, because which cycle the look-up meets the merge in depends on it.

  // Row y restarts its run on an older upper root U1 and then merges a
  // younger one, U2, while the chain of a label ahead (N, parent R) reaches
  // the old run label R just as R is written back as a root. R and U2 differ
  // in bit 1 alone, which exposes a comparison of the two on the wrong bits.
  function automatic scene writeback_scene(random_source rnd, int index);
    scene s = new($sformatf("write-back %0d", index));
    int   labels = 0;
    for (int top = 0; top + 4 < ROWS; top += 5) begin
      int y = top + 3;
      int a = 18 + rnd.below(6);
      int x = a + 4 + rnd.below(4);
      int q = x + 6 + (top / 5 + index) % 3;
      int r = q + 1 + rnd.below(3);
      int fillers = 0;

      // isolated returns, a label each, keep bit 1 of R clear
      while (((labels + fillers + 1) & 2) != 0) fillers++;
      for (int f = 0; f < fillers; f++) s.set_range(top, 2 * f, 16'(20000 + 3000 * f));
      labels += fillers + 4;

      // R: bridge, two legs, and the run at the start of row y
      for (int c = a; c <= r; c++) s.set_range(top, c, 16'd4000);
      for (int row = top + 1; row < y; row++) begin
        s.set_range(row, a, 16'd4000);
        s.set_range(row, r, 16'd4000);
      end
      s.set_range(y, a, 16'd4000);
      s.set_range(y, a + 1, 16'd4000);

      // U1 and U2 side by side without a link, joined by row y
      s.set_range(y - 1, x - 1, 16'd6000);
      s.set_range(y - 1, x, 16'd6800);
      s.set_range(y, x - 1, 16'd6000);
      s.set_range(y, x, 16'd6400);

      // N starts without links and joins the right leg
      for (int c = q; c <= r; c++) s.set_range(y - 1, c, 16'd4000);
      s.set_range(y, q, 16'd4000);
    end
    return s;
  endfunction

  // Row y merges the upper root U into its run R while a position ahead
  // waits to look U up and the chain of the label before it (N, parent U)
  // is reading U. The position then starts a run on its upper root.
  function automatic scene waiting_scene(random_source rnd, int index);
    scene s = new($sformatf("waiting look-up %0d", index));
    for (int top = 0; top + 7 < ROWS; top += 7) begin
      int y = top + 5;
      int x = 3 + rnd.below(20);
      int p = x + 8 + (top / 7 + index) % 3;

      // R: a bar that starts above U and ends in the run of row y
      for (int row = y - 5; row <= y; row++) s.set_range(row, x - 2, 16'd5000);
      for (int c = x - 2; c <= x; c++) s.set_range(y, c, 16'd5000);

      // U: bridge and two legs, N just left of the right leg
      for (int c = x; c <= p; c++) s.set_range(y - 3, c, 16'd5000);
      s.set_range(y - 2, x, 16'd5000);
      s.set_range(y - 2, p, 16'd5000);
      s.set_range(y - 1, x, 16'd5000);
      for (int c = p - 2; c <= p; c++) s.set_range(y - 1, c, 16'd5000);
      s.set_range(y, p, 16'd5000);
    end
    return s;
  endfunction

  // As the waiting scene with a longer N, and with the source pausing for
  // one cycle near the merge, so that the chain step reads U in the cycle
  // that U's new parent is written and a fresh look-up of U follows it.
  function automatic scene collision_scene(random_source rnd, int index, ref int pauses [$]);
    scene s = new($sformatf("collided read %0d", index));
    int   distance [9] = '{11, 11, 11, 11, 10, 12, 11, 10, 12};
    int   offset [9]   = '{4, 5, 3, 6, 4, 5, 4, 5, 4};
    for (int top = 0; top + 7 < ROWS; top += 7) begin
      int y = top + 5;
      int x = 3 + rnd.below(20);
      int band = (top / 7 + index) % 9;
      int p = x + distance[band];

      for (int row = y - 5; row <= y; row++) s.set_range(row, x - 2, 16'd5000);
      for (int c = x - 2; c <= x; c++) s.set_range(y, c, 16'd5000);
      for (int c = x; c <= p; c++) s.set_range(y - 3, c, 16'd5000);
      s.set_range(y - 2, x, 16'd5000);
      s.set_range(y - 2, p, 16'd5000);
      s.set_range(y - 1, x, 16'd5000);
      for (int c = p - 3; c <= p; c++) s.set_range(y - 1, c, 16'd5000);
      s.set_range(y, p, 16'd5000);
      pauses.push_back(y * COLUMNS + x + offset[band]);
    end
    return s;
  endfunction

  // ------------------------------------------------------------------------
  // Flag faults
  // ------------------------------------------------------------------------
  function automatic void set_flags(scene s, bit [1:0] kind);
    for (int p = 0; p < PIXELS; p++) begin
      bit last = (p % COLUMNS) == COLUMNS - 1;
      case (kind)
        2'd0: begin s.word[p][17] = (p == 0); s.word[p][18] = last; end
        2'd1: begin s.word[p][17] = 1'b1;     s.word[p][18] = 1'b1; end
        2'd2: begin s.word[p][17] = 1'b0;     s.word[p][18] = 1'b0; end
        default: begin s.word[p][17] = 1'b1;  s.word[p][18] = !last; end
      endcase
    end
  endfunction

endpackage
