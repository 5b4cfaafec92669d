// Macro fault injection
package tlb_fault_pkg;

  // Set by the bench to a path fragment such as "u_slice3.g_bank[5]"
  string fault_macro = "";

  // Data bit that reads as 0 in the faulty macro
  int fault_bit = 0;

  // Bumped by the bench after each change, so models look again
  int fault_serial = 0;

  // Drop escapes and map '/' to '.', so that a flattened netlist's escaped instance name such as
  // \g_bank[5].u_bank/u_macro matches the same fragment as the RTL hierarchy
  function automatic string plain_path(string path);
    string plain;
    plain = "";
    for (int i = 0; i < path.len(); i++) begin
      if (path[i] == "/") begin
        plain = {plain, "."};
      end else if (path[i] != "\\" && path[i] != " ") begin
        plain = {plain, path.substr(i, i)};
      end
    end
    return plain;
  endfunction

  function automatic bit is_faulty(string path);
    string wanted;
    string plain;
    int span;
    wanted = fault_macro;
    if (wanted.len() == 0) begin
      return 1'b0;
    end

    // Move the fault to another macro than the bench expects, for the BIST check's bad case
    void'($value$plusargs("fault_macro=%s", wanted));

    wanted = plain_path(wanted);
    plain = plain_path(path);
    span = wanted.len();
    for (int start = 0; start + span <= plain.len(); start++) begin
      if (plain.substr(start, start + span - 1) == wanted) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

endpackage
