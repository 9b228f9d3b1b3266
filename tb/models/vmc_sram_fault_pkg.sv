// ----------------------------------------------------------------------------
// vmc_sram_fault_pkg.sv
// Stuck-at fault selection for the SRAM model
// ----------------------------------------------------------------------------

package vmc_sram_fault_pkg;

  // Fault state
  bit    fault_enable     = 1'b0;
  string fault_suffix     = "";
  int    fault_bit        = 0;
  bit    fault_value      = 1'b0;
  int    fault_row        = -1;
  int    fault_generation = 0;

  // A negative row makes the whole column stuck. The suffix is matched against
  // the end of each model's %m, on a hierarchy boundary.
  function automatic void fault_inject(string suffix, int bit_index, bit value, int row = -1);
    fault_suffix     = suffix;
    fault_bit        = bit_index;
    fault_value      = value;
    fault_row        = row;
    fault_enable     = 1'b1;
    fault_generation = fault_generation + 1;
  endfunction

  function automatic void fault_clear();
    fault_enable     = 1'b0;
    fault_generation = fault_generation + 1;
  endfunction

  // Escaped names of a flattened netlist may show a backslash and a space
  function automatic string plain_path(string path);
    string result;
    result = "";
    for (int index = 0; index < path.len(); index++)
      if (path[index] != "\\" && path[index] != " ")
        result = {result, path.substr(index, index)};
    return result;
  endfunction

  // The gate-level flattener names each macro it keeps u_ followed by the
  // flattened hierarchical name, so a boundary may also sit after that u_.
  function automatic bit path_matches(string full_path, string suffix);
    string path;
    int    start;
    path = plain_path(full_path);
    if (suffix.len() == 0 || suffix.len() > path.len())
      return 1'b0;
    start = path.len() - suffix.len();
    if (path.substr(start, path.len() - 1) != suffix)
      return 1'b0;
    if (start == 0 || path[start - 1] == ".")
      return 1'b1;
    return start >= 2 && path.substr(start - 2, start - 1) == "u_" &&
           (start == 2 || path[start - 3] == ".");
  endfunction

endpackage
