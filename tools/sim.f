// -----------------------------------------------------------------------------
// sim.f  Simulator options for netlists and the own checks
// -----------------------------------------------------------------------------

// zero-delay cell models, four states
-nospecify
--timescale 1ns/1ps
