# the base's own nets that the change joins, each by a pin on it in release 1.2's hand-off database
set base_signals {
  write_data_2 {_080195_ A}
  settings_launch {_080023_ Y}
  settings_launch_n {_080019_ Y}
  control_write_n {_080205_ Y}
  register_reset {_079822_ Y}
  register_reset_n {_079823_ Y}
  status_received {_079816_ Y}
  status_address_n {_080219_ Y}
  access_n {_080101_ Y}
  settings_received_n {_116115_ Y}
  status_launch {_081670_ Y}
  status_launch_n {_081667_ Y}
  status_unchanged {_081666_ Y}
  valid_register_n {u_feedback.u_skid.out_valid$_SDFFE_PP0N_ QN}
  ready_pin {_116233_ B}
  compute_reset {_116119_ B}
  compute_reset_n {_115490_ B}
  read_data_3 {}
}
dict set base_signals read_data_3 register {u_registers.reg_rdata\[3\]$_SDFFE_PP0P_}
