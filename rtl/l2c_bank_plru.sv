// ===========================================================================
// l2c_bank_plru.sv  Tree pseudo-LRU state of the bank's 64 sets
// ===========================================================================

module l2c_bank_plru
  import l2c_pkg::*;
(
  input  logic                clk,
  input  logic [SET_BITS-1:0] read_set,
  output logic [2:0]          victim_way,
  input  logic                update,
  input  logic [SET_BITS-1:0] update_set,
  input  logic [2:0]          update_way,
  input  logic                clear,
  input  logic [SET_BITS-1:0] clear_set
);

  localparam int SETS = 1 << SET_BITS;

  // Node 0 is the root, nodes 1 and 2 pick a pair, nodes 3 to 6 a way.
  // A node at 0 points the victim at its lower half.
  logic [6:0] tree [SETS];

  logic [6:0] read_tree;

  logic                write;
  logic [SET_BITS-1:0] write_set;
  logic [6:0]          write_mask;
  logic [6:0]          write_value;
  logic [6:0]          path_mask;
  logic [6:0]          path_value;

  // Victim walk
  assign read_tree = tree[read_set];

  assign victim_way[2] = read_tree[0];
  assign victim_way[1] = victim_way[2] ? read_tree[2] : read_tree[1];
  assign victim_way[0] = read_tree[3 + 32'(victim_way[2:1])];

  // Nodes on the touched way's path point away from it
  always_comb begin
    path_mask                           = 7'b0000001;
    path_mask[1 + 32'(update_way[2])]   = 1'b1;
    path_mask[3 + 32'(update_way[2:1])] = 1'b1;
    path_value = {{4{~update_way[0]}}, {2{~update_way[1]}}, ~update_way[2]};
  end

  // The reset sweep clears one set a cycle, so no flip-flop here needs a reset
  assign write       = clear | update;
  assign write_set   = clear ? clear_set : update_set;
  assign write_mask  = clear ? 7'b1111111 : path_mask;
  assign write_value = clear ? 7'b0000000 : path_value;

  always_ff @(posedge clk) begin
    for (int set = 0; set < SETS; set++) begin
      if (write && write_set == SET_BITS'(set)) begin
        tree[set] <= (tree[set] & ~write_mask) | (write_value & write_mask);
      end
    end
  end

endmodule
