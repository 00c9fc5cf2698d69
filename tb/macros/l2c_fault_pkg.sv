// ===========================================================================
// l2c_fault_pkg.sv  Stored-bit fault injection into macro models
// ===========================================================================

`timescale 1ns/1ps

package l2c_fault_pkg;

  // Armed fault
  bit           armed  = 1'b0;
  string        target = "";
  int unsigned  row    = 0;
  logic [255:0] mask   = '0;

  // Models claim by path
  int unsigned  strike = 0;
  int unsigned  claims = 0;

  function automatic void arm(string instance_suffix, int unsigned row_index, logic [255:0] flip_mask);
    target = instance_suffix;
    row    = row_index;
    mask   = flip_mask;
    armed  = 1'b1;
    strike = strike + 1;
  endfunction

  // Name parts
  // A netlist may flatten wrappers into escaped names ("\u_u_data0.u_macro")
  // or use '/' between levels, so each part of the target is looked for in
  // order, bounded by '.' or '_' or the ends, and the last part must end
  // the path.
  function automatic bit boundary(string text, int index);
    return index < 0 || index >= text.len() || text[index] == "." || text[index] == "_";
  endfunction

  function automatic int find_part(string text, string part, int from);
    for (int i = from; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part && boundary(text, i - 1)
          && boundary(text, i + part.len())) begin
        return i + part.len();
      end
    end
    return -1;
  endfunction

  function automatic string normalise(string raw_path);
    string path;
    path = "";
    for (int i = 0; i < raw_path.len(); i++) begin
      if (raw_path[i] == "/") begin
        path = {path, "."};
      end
      else if (raw_path[i] != "\\" && raw_path[i] != " ") begin
        path = {path, raw_path.substr(i, i)};
      end
    end
    return path;
  endfunction

  function automatic bit path_matches(string raw_path, string wanted);
    string path;
    string part;
    int position;
    path     = normalise(raw_path);
    part     = "";
    position = 0;
    for (int i = 0; i <= wanted.len(); i++) begin
      if (i == wanted.len() || wanted[i] == ".") begin
        if (part.len() == 0) begin
          return 1'b0;
        end
        position = find_part(path, part, position);
        if (position < 0) begin
          return 1'b0;
        end
        part = "";
      end
      else begin
        part = {part, wanted.substr(i, i)};
      end
    end
    return position == path.len();
  endfunction

  // Claim
  function automatic bit claim(string raw_path);
    if (!armed || !path_matches(raw_path, target)) begin
      return 1'b0;
    end
    armed  = 1'b0;
    claims = claims + 1;
    return 1'b1;
  endfunction

endpackage
