// Build-time settings of the engine.
`ifndef VQE_DEFINES_SVH
`define VQE_DEFINES_SVH

// SAD LANES
`ifndef VQE_LANES
`define VQE_LANES 18
`endif

`endif
