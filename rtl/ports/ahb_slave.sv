module ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic        irq,
  output logic        request_toggle,      // to the core side, which synchronises it in four stages
  output logic        request_write,       // held while the toggle is in flight
  output logic [9:0]  request_address,
  output logic [31:0] request_data,
  input  logic        acknowledge_toggle,  // raw from core; synchronised here in four stages
  input  logic [31:0] acknowledge_data,    // held by the core side
  input  logic        core_in_reset,       // raw core reset flag; synchronised here in two stages
  output logic        fabric_in_reset,     // hresetn flag to the core side
  output logic        report_pop,
  input  logic [31:0] report_data,
  input  logic [5:0]  report_level,
  input  logic        overflow_flag        // raw from the core; synchronised here in two stages
);
