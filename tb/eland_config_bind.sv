`ifdef ELAND_ECO
`define ELAND_CONFIG_BITS 13
`define ELAND_CONFIG_VALUE {u_registers.dead_cap, u_registers.dead_mask, u_registers.threshold}
`else
`define ELAND_CONFIG_BITS 12
`define ELAND_CONFIG_VALUE {u_registers.dead_mask, u_registers.threshold}
`endif

`define ELAND_BANK_ACTIVE(bank) \
  (g_bank[bank].u_bank.read_update | g_bank[bank].u_bank.read_close | \
   g_bank[bank].u_bank.write_update | g_bank[bank].u_bank.write_close)

bind eland_prf eland_config_checker #(
  .CONFIG_BITS (`ELAND_CONFIG_BITS),
  .BANKS       (eland_pkg::BANK_COUNT)
) u_config_checker (
  .clk          (clk),
  .rst_n        (rst_n),
  .hold_off     (test_mode | scan_en),
  .config_value (`ELAND_CONFIG_VALUE),
`ifdef ELAND_TWO_BANKS
  .bank_active  ({`ELAND_BANK_ACTIVE(1), `ELAND_BANK_ACTIVE(0)})
`else
  .bank_active  ({`ELAND_BANK_ACTIVE(3), `ELAND_BANK_ACTIVE(2), `ELAND_BANK_ACTIVE(1), `ELAND_BANK_ACTIVE(0)})
`endif
);

`undef ELAND_CONFIG_BITS
`undef ELAND_CONFIG_VALUE
`undef ELAND_BANK_ACTIVE
