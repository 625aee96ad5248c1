// Build-wide settings of the equalizer

`ifndef NNEQ_DEFS_VH
`define NNEQ_DEFS_VH

// hidden units per network copy
`ifndef NNEQ_HIDDEN
`define NNEQ_HIDDEN 5
`endif

`endif
