// Speed grade of the configuration fsync_fast: one 16-point transform per
// cycle, one lag every five cycles, 16 Msym/s at 80 MHz. The top takes its
// TRANSFORM_CYCLES default from this package, and a configuration lists
// exactly one of the grade files (this one or fsync_grade.sv).
// The testbench reads the setting from the line below (+design_source).
package fsync_grade;
  parameter int TRANSFORM_CYCLES = 1;
endpackage
