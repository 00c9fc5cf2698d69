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

  // ------------------------------------------------------------------------
  // Tag macro start contents and contents read-out
  // ------------------------------------------------------------------------

  // Tag models rewrite every row when fill_strike changes, take a copy of
  // their rows when dump_strike changes, and log their writes while
  // watch_writes is set. None of this happens unless the bench asks.
  int unsigned  fill_strike  = 0;
  int unsigned  fill_percent = 0;
  logic [63:0]  fill_pool [$];
  logic [63:0]  fill_state   = 64'h2545_F491_4F6C_DD1D;

  int unsigned  dump_strike  = 0;
  string        dump_paths [$];
  logic [255:0] dump_rows [$];

  bit           watch_writes = 1'b0;
  logic [63:0]  written_rows [string];

  function automatic logic [63:0] fill_random();
    fill_state = fill_state ^ (fill_state << 13);
    fill_state = fill_state ^ (fill_state >> 7);
    fill_state = fill_state ^ (fill_state << 17);
    return fill_state;
  endfunction

  // One way: a pool word in fill_percent of cases, else random bits
  function automatic logic [63:0] fill_way();
    logic [63:0] pick;
    pick = fill_random();
    if (fill_pool.size() != 0 && 32'(pick[15:0]) % 100 < fill_percent) begin
      return fill_pool[pick[47:16] % fill_pool.size()];
    end
    return fill_random();
  endfunction

  function automatic logic [255:0] fill_row();
    return {fill_way(), fill_way(), fill_way(), fill_way()};
  endfunction

  function automatic void fill_tags(int unsigned seed, int unsigned percent);
    fill_state   = 64'h2545_F491_4F6C_DD1D ^ {32'h9E37_79B9, seed};
    fill_percent = percent;
    fill_strike  = fill_strike + 1;
  endfunction

  function automatic void dump_tags();
    dump_paths.delete();
    dump_rows.delete();
    dump_strike = dump_strike + 1;
  endfunction

  function automatic void store_row(string raw_path, logic [255:0] word);
    dump_paths.push_back(raw_path);
    dump_rows.push_back(word);
  endfunction

  // First dumped row of a macro, -1 when no model of that name took part.
  // Each model stores its 64 rows in one run.
  function automatic int dump_start(string wanted);
    for (int i = 0; i < dump_paths.size(); i += 64) begin
      if (path_matches(dump_paths[i], wanted)) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic void wrote(string raw_path, int unsigned row_index);
    if (!written_rows.exists(raw_path)) begin
      written_rows[raw_path] = '0;
    end
    written_rows[raw_path][row_index] = 1'b1;
  endfunction

  // Rows written since the log was cleared
  function automatic logic [63:0] rows_written(string wanted);
    foreach (written_rows[name]) begin
      if (path_matches(name, wanted)) begin
        return written_rows[name];
      end
    end
    return '0;
  endfunction

endpackage
