// ============================================================================
// ccl_watch.sv : counts of the SRAM port monitors
// ============================================================================
`timescale 1ns/1ps

package ccl_watch;

  localparam int SLOTS = 16;

  // Every monitor enrols its own path at time 0 and then counts
  string  path [SLOTS];
  longint enabled [SLOTS];
  longint edges [SLOTS];
  int     enrolled = 0;
  int     refused = 0;

  function automatic int enrol(string where);
    int id = enrolled;
    if (id >= SLOTS) begin
      refused++;
      return -1;
    end
    path[id] = where;
    enabled[id] = 0;
    edges[id] = 0;
    enrolled++;
    return id;
  endfunction

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part) return 1;
    return 0;
  endfunction

  // Monitors whose path holds both parts
  function automatic void find(output int found [$], input string part1, input string part2);
    found.delete();
    for (int id = 0; id < enrolled; id++)
      if (contains(path[id], part1) && contains(path[id], part2)) found.push_back(id);
  endfunction

endpackage
