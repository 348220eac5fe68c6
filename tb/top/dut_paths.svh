// internal names inside router_top that the reset cases, the reset guard and the
// lane-kill cases use; a reset case whose name is missing fails instead of running unaligned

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

// lane loss and resume, per port
`define TB_TX_MAP           dut.tx_map
`define TB_RX_MAP           dut.rx_map
`define TB_RX_SWITCH(p)     dut.g_port[p].ml_rx_switch
`define TB_LINK(p)          dut.g_port[p].link
`define TB_EXPECTED_SEQ(p)  dut.g_port[p].link.expected_seq
`define TB_RETRY_TIMEOUT    dut.ev_retry_timeout
`define TB_RESYNC           dut.ev_resync

// planted faults of the lane-kill negative case, on port 0
`define TB_PLANT_EDF            dut.g_port[0].link.receive.word_edf
`define TB_PLANT_RESEND_REQUEST dut.g_port[0].link.resend_request
`define TB_PLANT_RX_NACK        dut.g_port[0].link.rx_nack
