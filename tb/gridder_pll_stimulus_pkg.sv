// Testbench controls of the PLL model
`timescale 1ns / 1ps

package gridder_pll_stimulus;

  // hold the PLL out of lock while set
  bit force_unlock;

endpackage
