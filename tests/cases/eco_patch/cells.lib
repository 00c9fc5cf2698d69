/* Cells of the functional patch tests, functions only */
library (patch_cells) {
  cell (INVx1_ASAP7_75t_R) {
    pin (A) { direction : input; }
    pin (Y) { direction : output; function : "(!A)"; }
  }
  cell (AND2x2_ASAP7_75t_R) {
    pin (A) { direction : input; }
    pin (B) { direction : input; }
    pin (Y) { direction : output; function : "(A * B)"; }
  }
  cell (OR2x2_ASAP7_75t_R) {
    pin (A) { direction : input; }
    pin (B) { direction : input; }
    pin (Y) { direction : output; function : "(A + B)"; }
  }
  cell (DFFHQNx1_ASAP7_75t_R) {
    pin (QN) { direction : output; function : "IQN"; }
    pin (CLK) { direction : input; }
    pin (D) { direction : input; }
    ff (IQN,IQNN) { clocked_on : "CLK"; next_state : "!D"; }
  }
}
