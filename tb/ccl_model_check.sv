// ============================================================================
// ccl_model_check.sv : hand-computed unit checks of the model
// ============================================================================
`timescale 1ns/1ps

module ccl_model_check;

  import ccl_pkg::*;
  import ccl_model::*;
  import ccl_scenes::*;

  string   case_file;
  int      errors;
  int      checks;
  int      fd;
  string   line;
  string   word;
  int      line_number;
  config_t cfg;
  scene    frame;
  int      expected [PIXELS];
  bit      in_case;
  string   case_name;

  function automatic config_t config_from(int values [8]);
    config_t c;
    c.sin_h      = 16'(values[0]);
    c.cos_h      = 16'(values[1]);
    c.sin_v      = 16'(values[2]);
    c.cos_v      = 16'(values[3]);
    c.tan_strong = 16'(values[4]);
    c.k_strong   = 16'(values[5]);
    c.tan_weak   = 16'(values[6]);
    c.k_weak     = 16'(values[7]);
    return c;
  endfunction

  task automatic fail(string message);
    errors++;
    $display("MODEL FAIL line %0d (%s): %s", line_number, case_name, message);
  endtask

  // Compare a whole frame with the typed-in expectation
  task automatic close_case(int used, int classes, int overflow, int start_errors,
                            int row_end_errors);
    result res;
    int    shown;
    res = label_frame(frame, cfg);
    shown = 0;
    for (int p = 0; p < PIXELS; p++) begin
      checks++;
      if (res.label[p] != 16'(expected[p])) begin
        if (shown < 8)
          fail($sformatf("pixel (%0d,%0d) expected %0d, model %0d",
                         p / COLUMNS, p % COLUMNS, expected[p], res.label[p]));
        else errors++;
        shown++;
      end
    end
    checks++;
    if (res.labels_used != used || res.classes != classes || res.overflow != overflow ||
        res.start_errors != start_errors || res.row_end_errors != row_end_errors)
      fail($sformatf("status expected %0d %0d %0d %0d %0d, model %0d %0d %0d %0d %0d",
                     used, classes, overflow, start_errors, row_end_errors,
                     res.labels_used, res.classes, res.overflow, res.start_errors,
                     res.row_end_errors));
  endtask

  initial begin
    int v [12];
    int n;

    errors = 0;
    checks = 0;
    in_case = 0;
    case_name = "-";
    line_number = 0;
    cfg = CONFIG_SPEC_RESET;
    frame = new("case");
    if (!$value$plusargs("cases=%s", case_file)) case_file = "tests/cases/model_cases.txt";
    fd = $fopen(case_file, "r");
    if (fd == 0) begin
      $display("MODEL FAIL cannot open %s", case_file);
      $display("BENCH FAIL");
      $finish;
    end

    while ($fgets(line, fd)) begin
      line_number++;
      word = "";
      n = $sscanf(line, "%s", word);
      if (n < 1 || word.len() == 0 || word[0] == "#") continue;

      case (word)
        "edge": begin
          edge_t link;
          n = $sscanf(line, "%s %d %d %d %d %d %d %d %d %d %d", word,
                      v[0], v[1], v[2], v[3], v[4], v[5], v[6], v[7], v[8], v[9]);
          if (n != 11) fail("edge needs ten numbers");
          link = edge_link(16'(v[0]), 16'(v[1]), 16'(v[2]), 16'(v[3]),
                           16'(v[4]), 16'(v[5]), 16'(v[6]), 16'(v[7]));
          checks++;
          if (link.strong_edge != v[8][0] || link.weak_edge != v[9][0])
            fail($sformatf("edge %0d %0d: expected strong %0d weak %0d, model %0d %0d",
                           v[0], v[1], v[8], v[9], link.strong_edge, link.weak_edge));
        end
        "case": begin
          n = $sscanf(line, "%s %s", word, case_name);
          frame.clear();
          cfg = CONFIG_SPEC_RESET;
          for (int p = 0; p < PIXELS; p++) expected[p] = 0;
          in_case = 1;
        end
        "config": begin
          string rest;
          n = $sscanf(line, "%s %s", word, rest);
          if (rest == "reset") cfg = CONFIG_SPEC_RESET;
          else begin
            int values [8];
            n = $sscanf(line, "%s %d %d %d %d %d %d %d %d", word,
                        values[0], values[1], values[2], values[3],
                        values[4], values[5], values[6], values[7]);
            if (n != 9) fail("config needs eight numbers");
            cfg = config_from(values);
          end
        end
        "px": begin
          n = $sscanf(line, "%s %d %d %d", word, v[0], v[1], v[2]);
          frame.set_range(v[0], v[1], 16'(v[2]));
        end
        "nr": begin
          n = $sscanf(line, "%s %d %d %d", word, v[0], v[1], v[2]);
          frame.word[v[0] * COLUMNS + v[1]][15:0] = 16'(v[2]);
          frame.word[v[0] * COLUMNS + v[1]][16] = 1'b0;
        end
        "rect": begin
          n = $sscanf(line, "%s %d %d %d %d %d", word, v[0], v[1], v[2], v[3], v[4]);
          for (int r = v[0]; r <= v[2]; r++)
            for (int c = v[1]; c <= v[3]; c++) frame.set_range(r, c, 16'(v[4]));
        end
        "checker": begin
          n = $sscanf(line, "%s %d %d %d", word, v[0], v[1], v[2]);
          for (int r = v[0]; r <= v[1]; r++)
            for (int c = 0; c < COLUMNS; c++)
              if ((r + c) % 2 == 0) frame.set_range(r, c, 16'(v[2]));
        end
        "start": begin
          n = $sscanf(line, "%s %d %d", word, v[0], v[1]);
          frame.word[v[0]][17] = v[1][0];
        end
        "rowend": begin
          n = $sscanf(line, "%s %d %d", word, v[0], v[1]);
          frame.word[v[0]][18] = v[1][0];
        end
        "startall": begin
          n = $sscanf(line, "%s %d", word, v[0]);
          for (int p = 0; p < PIXELS; p++) frame.word[p][17] = v[0][0];
        end
        "rowendall": begin
          n = $sscanf(line, "%s %d", word, v[0]);
          for (int p = 0; p < PIXELS; p++) frame.word[p][18] = v[0][0];
        end
        "expect": begin
          n = $sscanf(line, "%s %d %d %d", word, v[0], v[1], v[2]);
          expected[v[0] * COLUMNS + v[1]] = v[2];
        end
        "status": begin
          n = $sscanf(line, "%s %d %d %d %d %d", word, v[0], v[1], v[2], v[3], v[4]);
          if (n != 6) fail("status needs five numbers");
          if (!in_case) fail("status outside a case");
          close_case(v[0], v[1], v[2], v[3], v[4]);
        end
        "end": begin
          in_case = 0;
          case_name = "-";
        end
        default: fail({"unknown keyword ", word});
      endcase
    end
    $fclose(fd);

    $display("model checks: %0d compared, %0d failed", checks, errors);
    if (errors == 0 && checks > 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
