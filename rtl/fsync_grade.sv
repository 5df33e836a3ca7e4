// Speed grade of the configuration fsync (release 1.0): two cycles per
// 16-point transform, one lag every ten cycles, 8 Msym/s at 80 MHz. The top
// takes its TRANSFORM_CYCLES default from this package, and a configuration
// lists exactly one of the grade files (this one or fsync_grade_fast.sv).
// The testbench reads the setting from the line below (+design_source).
package fsync_grade;
  parameter int TRANSFORM_CYCLES = 2;
endpackage
