// Sizes shared by the slice and the top.
package translator_pkg;

  localparam int MISS_ENTRIES = 24;  // set from the trial synthesis count

endpackage
