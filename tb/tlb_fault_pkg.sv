// Macro fault injection
package tlb_fault_pkg;

  // Set by the bench to a path fragment such as "u_slice3.g_bank[5]"
  string fault_macro = "";

  // Data bit that reads as 0 in the faulty macro
  int fault_bit = 0;

  // Bumped by the bench after each change, so models look again
  int fault_serial = 0;

  function automatic bit is_faulty(string path);
    int span;
    span = fault_macro.len();
    if (span == 0) begin
      return 1'b0;
    end
    for (int start = 0; start + span <= path.len(); start++) begin
      if (path.substr(start, start + span - 1) == fault_macro) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

endpackage
