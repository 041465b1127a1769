// ============================================================================
// bench_probe_pkg.sv : figures that the macro models report to the bench
// ============================================================================

package bench_probe_pkg;

  // Factor bank read-modify-write, counted at the bank pins
  int unsigned rmw_cycles_max  = 0;
  int unsigned rmw_writes      = 0;

  // Factor bank reads and writes of one word at the same edge
  int unsigned bank_collisions = 0;

  // Writes of the weight history banks H0 to H3, taken by the bench at the
  // edge that writes them
  typedef struct packed {
    logic [1:0]   bank;
    logic [5:0]   address;
    logic [255:0] data;
  } history_write_t;

  history_write_t history_writes [$];

endpackage
