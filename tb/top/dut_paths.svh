// internal names inside router_top that the reset cases and the reset guard use;
// a reset case whose name is missing fails instead of running unaligned

// resets as they leave clock_reset
`define TB_RST_OSC       dut.rst_osc
`define TB_RST_CORE      dut.rst_core
`define TB_RST_RX(p)     dut.rst_rx[p]

// unit resets behind them
`define TB_RST_REGISTERS dut.rst_registers
`define TB_RST_FABRIC    dut.rst_fabric
`define TB_PORT_RESET(p) dut.g_port[p].rst_port
`define TB_LANE_RESET(n) dut.lane_reset[n]

// transfers between the units
`define TB_CLK_CORE      dut.clk_core
`define TB_REG_REQUEST   dut.reg_request
`define TB_XOUT_VALID    dut.xout_valid
`define TB_XIN_GRANT     dut.xin_grant
`define TB_XIN_VALID     dut.xin_valid
`define TB_ROOM_VALID    dut.room_valid
`define TB_LANE_TX_WRITE dut.lane_tx_write
`define TB_LANE_ACTIVE   dut.lane_active

// planted fault of the negative case
`define TB_QUIESCED      dut.quiesced
