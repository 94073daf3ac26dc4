// ============================================================================
// ccl_model.sv : reference model of the cluster labeler
// ============================================================================
package ccl_model;

  import ccl_pkg::*;

  localparam int PIXELS = ROWS * COLUMNS;
  localparam int MAX_ERRORS = 255;

  typedef struct packed {
    bit strong_edge;
    bit weak_edge;
  } edge_t;

  // ------------------------------------------------------------------------
  // Range word fields
  // ------------------------------------------------------------------------
  function automatic bit [15:0] stored_range(bit [31:0] word);
    return word[16] ? word[15:0] : 16'd0;
  endfunction

  function automatic bit [31:0] range_word(bit [15:0] range, bit valid,
                                           bit frame_start, bit row_end);
    return {13'd0, row_end, frame_start, valid, range};
  endfunction

  // ------------------------------------------------------------------------
  // Edge test
  // ------------------------------------------------------------------------
  function automatic edge_t edge_link(bit [15:0] r_p, bit [15:0] r_n,
                                      bit [15:0] sin_a, bit [15:0] cos_a,
                                      bit [15:0] tan_s, bit [15:0] k_s,
                                      bit [15:0] tan_w, bit [15:0] k_w);
    bit [15:0] near, far, d, jump;
    bit [31:0] near_sin, near_cos, lhs, rhs_s, rhs_w, depth_s, depth_w, jump_q;
    edge_t     link;

    link = '0;
    if (r_p == 0 || r_n == 0) return link;

    near     = (r_p < r_n) ? r_p : r_n;
    far      = (r_p < r_n) ? r_n : r_p;
    near_sin = 32'(near) * 32'(sin_a);
    near_cos = 32'(near) * 32'(cos_a);
    d        = far - near_cos[31:16];
    lhs      = {4'd0, near_sin[31:4]};
    rhs_s    = 32'(tan_s) * 32'(d);
    rhs_w    = 32'(tan_w) * 32'(d);
    jump     = far - near;
    jump_q   = {4'd0, jump, 12'd0};
    depth_s  = 32'(k_s) * 32'(near);
    depth_w  = 32'(k_w) * 32'(near);

    link.strong_edge = (lhs > rhs_s) && (jump_q <= depth_s);
    link.weak_edge   = (lhs > rhs_w) && (jump_q <= depth_w);
    return link;
  endfunction

  function automatic edge_t horizontal_link(config_t cfg, bit [15:0] r_p, bit [15:0] r_n);
    return edge_link(r_p, r_n, cfg.sin_h, cfg.cos_h,
                     cfg.tan_strong, cfg.k_strong, cfg.tan_weak, cfg.k_weak);
  endfunction

  function automatic edge_t vertical_link(config_t cfg, bit [15:0] r_p, bit [15:0] r_n);
    return edge_link(r_p, r_n, cfg.sin_v, cfg.cos_v,
                     cfg.tan_strong, cfg.k_strong, cfg.tan_weak, cfg.k_weak);
  endfunction

  // ------------------------------------------------------------------------
  // Frame input and result
  // ------------------------------------------------------------------------
  class scene;
    string     name;
    bit [31:0] word [PIXELS];

    function new(string name = "scene");
      this.name = name;
      clear();
    endfunction

    // All pixels without return, flags in place
    function void clear();
      for (int p = 0; p < PIXELS; p++)
        word[p] = range_word(16'd0, 1'b0, p == 0, (p % COLUMNS) == COLUMNS - 1);
    endfunction

    function void set_range(int row, int column, bit [15:0] range);
      int p = row * COLUMNS + column;
      word[p][15:0] = range;
      word[p][16]   = (range != 0);
    endfunction

    function bit [15:0] get_range(int row, int column);
      return stored_range(word[row * COLUMNS + column]);
    endfunction

    function scene copy(string name);
      scene other = new(name);
      other.word = word;
      return other;
    endfunction
  endclass

  class result;
    config_t   cfg;
    bit [9:0]  provisional [PIXELS];
    bit [15:0] label [PIXELS];
    int        labels_used;
    int        classes;
    bit        overflow;
    int        start_errors;
    int        row_end_errors;
    int        strong_links;
    int        weak_only_links;
    int        chain_steps;
    int        longest_chain;

    function bit [31:0] labels_register();
      return {overflow, 5'd0, 10'(classes), 5'd0, 11'(labels_used)};
    endfunction

    function bit [31:0] errors_register();
      return {16'd0, 8'(row_end_errors), 8'(start_errors)};
    endfunction

    function bit same_labels(result other);
      for (int p = 0; p < PIXELS; p++)
        if (label[p] != other.label[p]) return 0;
      return 1;
    endfunction
  endclass

  // ------------------------------------------------------------------------
  // Labelling
  // ------------------------------------------------------------------------
  class forest;
    int parent [LAST_LABEL + 1];
    bit seeded [LAST_LABEL + 1];

    function new();
      for (int l = 0; l <= LAST_LABEL; l++) begin
        parent[l] = l;
        seeded[l] = 0;
      end
    endfunction

    int steps;

    function int root(int label);
      steps = 0;
      while (parent[label] != label) begin
        label = parent[label];
        steps++;
      end
      return label;
    endfunction
  endclass

  function automatic result label_frame(scene s, config_t cfg);
    result     res = new();
    bit [15:0] range [PIXELS];
    forest     links = new();
    int        number [LAST_LABEL + 1];
    int        used;

    res.cfg = cfg;
    res.overflow = 0;
    res.strong_links = 0;
    res.weak_only_links = 0;
    res.chain_steps = 0;
    res.longest_chain = 0;
    used = 0;
    for (int l = 0; l <= LAST_LABEL; l++) number[l] = 0;

    // Pass one
    for (int p = 0; p < PIXELS; p++) begin
      int    x = p % COLUMNS;
      int    y = p / COLUMNS;
      bit    have_left, have_up, strong_kept;
      int    left_root, up_root, own;
      edge_t link;

      range[p] = stored_range(s.word[p]);
      res.provisional[p] = 0;
      if (range[p] == 0) continue;

      have_left = 0;
      have_up = 0;
      strong_kept = 0;
      left_root = 0;
      up_root = 0;

      if (x > 0) begin
        link = horizontal_link(cfg, range[p], range[p - 1]);
        if (link.strong_edge) res.strong_links++;
        else if (link.weak_edge) res.weak_only_links++;
        if ((link.strong_edge || link.weak_edge) && res.provisional[p - 1] != 0) begin
          have_left = 1;
          left_root = links.root(res.provisional[p - 1]);
          strong_kept |= link.strong_edge;
        end
      end
      if (y > 0) begin
        link = vertical_link(cfg, range[p], range[p - COLUMNS]);
        if (link.strong_edge) res.strong_links++;
        else if (link.weak_edge) res.weak_only_links++;
        if ((link.strong_edge || link.weak_edge) && res.provisional[p - COLUMNS] != 0) begin
          have_up = 1;
          up_root = links.root(res.provisional[p - COLUMNS]);
          res.chain_steps += links.steps;
          if (links.steps > res.longest_chain) res.longest_chain = links.steps;
          strong_kept |= link.strong_edge;
        end
      end

      if (!have_left && !have_up) begin
        if (used == LAST_LABEL) begin
          res.overflow = 1;
          continue;
        end
        used++;
        own = used;
        links.parent[own] = own;
        links.seeded[own] = 0;
      end else if (have_left && have_up && left_root != up_root) begin
        int low  = (left_root < up_root) ? left_root : up_root;
        int high = (left_root < up_root) ? up_root : left_root;
        links.parent[high] = low;
        links.seeded[low] = links.seeded[low] | links.seeded[high];
        own = low;
      end else begin
        own = have_left ? left_root : up_root;
      end

      res.provisional[p] = 10'(own);
      if (strong_kept) links.seeded[links.root(own)] = 1;
    end

    // Resolve
    res.labels_used = used;
    res.classes = 0;
    for (int l = 1; l <= used; l++)
      if (links.parent[l] == l && links.seeded[l]) begin
        res.classes++;
        number[l] = res.classes;
      end

    // Pass two
    for (int p = 0; p < PIXELS; p++)
      res.label[p] = (res.provisional[p] == 0) ? 16'd0
                   : 16'(number[links.root(res.provisional[p])]);

    // Flag checks
    res.start_errors = 0;
    res.row_end_errors = 0;
    for (int p = 0; p < PIXELS; p++) begin
      bit start_flag = s.word[p][17];
      bit row_flag   = s.word[p][18];
      bit last_col   = (p % COLUMNS) == COLUMNS - 1;
      if ((p == 0) != start_flag && res.start_errors < MAX_ERRORS) res.start_errors++;
      if (last_col != row_flag && res.row_end_errors < MAX_ERRORS) res.row_end_errors++;
    end

    return res;
  endfunction

endpackage
