// Partinico-ADF shared sizes

`ifndef ADF_DEFS_VH
`define ADF_DEFS_VH

// Field width of the merge crossbar: 16, 32 or 64
`ifndef ADF_FIELD_W
`define ADF_FIELD_W 16
`endif

// Scan chains per partition and of the top's own logic
`ifndef ADF_STAGE_CHAINS
`define ADF_STAGE_CHAINS 25
`endif
`ifndef ADF_TOP_CHAINS
`define ADF_TOP_CHAINS 19
`endif

`endif
