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

  // A netlist may flatten a wrapper into an escaped name, so backslashes
  // and spaces are dropped before the compare
  function automatic bit claim(string raw_path);
    string path;
    int path_length;
    int target_length;
    if (!armed) begin
      return 1'b0;
    end
    path = "";
    for (int i = 0; i < raw_path.len(); i++) begin
      if (raw_path[i] != "\\" && raw_path[i] != " ") begin
        path = {path, raw_path.substr(i, i)};
      end
    end
    path_length   = path.len();
    target_length = target.len();
    if (target_length == 0 || target_length > path_length) begin
      return 1'b0;
    end
    if (path.substr(path_length - target_length, path_length - 1) != target) begin
      return 1'b0;
    end
    armed  = 1'b0;
    claims = claims + 1;
    return 1'b1;
  endfunction

endpackage
