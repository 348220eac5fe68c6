// internal names inside router_top that the reset cases, the reset guard and the
// lane-kill cases use; a reset case whose name is missing fails instead of running unaligned

// resets as they leave clock_reset
`define TB_RST_OSC       dut.rst_osc
`define TB_RST_CORE      dut.rst_core
`define TB_RST_RX(p)     dut.rst_rx[p]

// unit resets behind them
`define TB_RST_REGISTERS dut.rst_registers
`define TB_RST_FABRIC    dut.rst_fabric
`define TB_PORT_RESET(p) dut.g_port[p].rst_port_link
`define TB_LANE_RESET(n) dut.lane_reset[n]

// transfers between the units
`define TB_CLK_CORE      dut.clk_core
`define TB_REG_REQUEST   dut.reg_request
`define TB_XOUT_VALID    dut.xout_valid
`define TB_XIN_GRANT     dut.xin_grant
`define TB_XIN_VALID     dut.xin_valid
`define TB_ROOM_VALID    dut.room_valid
`define TB_XBAR_OUT_VALID  dut.xbar_out_valid
`define TB_XBAR_ROOM_VALID dut.xbar_room_valid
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

// planted fault of the double-fault negative case: the SDF numbered E no longer ends the NACK outstanding
`define TB_PLANT_SDF_EXPECTED   dut.g_port[0].link.receive.sdf_expected
`define TB_PLANT_NACK_AGAIN      dut.g_port[0].link.receive.nack_again

// self-test streams, strobes and busy bits, and the word planted on port 2's way to its checker
`define TB_XIN_GRANT_VC      dut.xin_grant_vc
`define TB_XIN_DATA          dut.xin_data
`define TB_XIN_LAST          dut.xin_last
`define TB_XOUT_VC           dut.xout_vc
`define TB_XOUT_DATA         dut.xout_data
`define TB_XOUT_LAST         dut.xout_last
`define TB_SELFTEST_BUSY     dut.selftest_busy
`define TB_SELFTEST_PACKET   dut.ev_selftest_packet
`define TB_SELFTEST_ERROR    dut.ev_selftest_error
`define TB_RX_VC_BUFFER(p, v) dut.g_port[p].link.receive.vc[v].buffer

// register bus, counter bank and supervisor, for the counter race and the supervisor cases
`define TB_REG_ADDRESS          dut.reg_address
`define TB_REG_WRITE            dut.reg_write
`define TB_REG_DONE             dut.reg_done
`define TB_COUNTER_INCREMENT    dut.registers.increment
`define TB_COUNTER_CLEAR        dut.registers.u_counters.clear
`define TB_COUNTER_CLEAR_INDEX  dut.registers.u_counters.clear_index
`define TB_ATTEMPT_FAILED       dut.attempt_failed
`define TB_LANE_STATE           dut.lane_state
`define TB_HOST_SET_STROBE      dut.host_set_strobe
`define TB_RELOAD_NOW(n)        dut.lane_supervisor.g_lane[n].reload_now
`define TB_ATTEMPTS             dut.lane_attempts

// loss of signal strobes into the counters and the trace, held off in the negative event case
`define TB_LOS_EVENTS           dut.registers.los_q

// live capture tap of a lane, where the receiver applies it
`define TB_LIVE_TAP(n)          dut.g_lane[n].phy.rx.fabric.tap_target
