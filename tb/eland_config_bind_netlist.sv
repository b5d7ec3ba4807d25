`ifdef ELAND_ECO
`define ELAND_CONFIG_BITS 13
`else
`define ELAND_CONFIG_BITS 12
`endif

`ifdef ELAND_TWO_BANKS
`define ELAND_BANKS 2
`else
`define ELAND_BANKS 4
`endif

// The registers are flat cells here, so every bit is taken from its flop's Q pin. In the ECO
// revision's layout dead_cap is the spare flop that the ECO wired, under the spare's own name, and
// in the two-bank derivative it is the flop that synthesis made.
bind eland_prf eland_config_checker #(
  .CONFIG_BITS (`ELAND_CONFIG_BITS),
  .BANKS       (`ELAND_BANKS)
) u_config_checker (
  .clk          (clk),
  .rst_n        (rst_n),
  .hold_off     (test_mode | scan_en),
  .config_value ({
`ifdef ELAND_TWO_BANKS
    \u_registers.dead_cap$_DFFE_PP0P_ .Q,
`elsif ELAND_ECO
    spare_flop_0.Q,
`endif
    \u_registers.dead_mask[7]$_DFF_PP0_ .Q,
    \u_registers.dead_mask[6]$_DFF_PP0_ .Q,
    \u_registers.dead_mask[5]$_DFF_PP0_ .Q,
    \u_registers.dead_mask[4]$_DFF_PP0_ .Q,
    \u_registers.dead_mask[3]$_DFF_PP0_ .Q,
    \u_registers.dead_mask[2]$_DFF_PP0_ .Q,
    \u_registers.dead_mask[1]$_DFF_PP0_ .Q,
    \u_registers.dead_mask[0]$_DFF_PP0_ .Q,
    \u_registers.threshold[3]$_DFF_PP0_ .Q,
    \u_registers.threshold[2]$_DFF_PP1_ .Q,
    \u_registers.threshold[1]$_DFF_PP1_ .Q,
    \u_registers.threshold[0]$_DFF_PP0_ .Q
  }),
  .bank_active  ({
`ifndef ELAND_TWO_BANKS
    \g_bank[3].u_bank.read_update$_DFF_PP0_ .Q | \g_bank[3].u_bank.read_close$_DFF_PP0_ .Q |
    \g_bank[3].u_bank.write_update$_DFF_PP0_ .Q | \g_bank[3].u_bank.write_close$_DFF_PP0_ .Q,
    \g_bank[2].u_bank.read_update$_DFF_PP0_ .Q | \g_bank[2].u_bank.read_close$_DFF_PP0_ .Q |
    \g_bank[2].u_bank.write_update$_DFF_PP0_ .Q | \g_bank[2].u_bank.write_close$_DFF_PP0_ .Q,
`endif
    \g_bank[1].u_bank.read_update$_DFF_PP0_ .Q | \g_bank[1].u_bank.read_close$_DFF_PP0_ .Q |
    \g_bank[1].u_bank.write_update$_DFF_PP0_ .Q | \g_bank[1].u_bank.write_close$_DFF_PP0_ .Q,
    \g_bank[0].u_bank.read_update$_DFF_PP0_ .Q | \g_bank[0].u_bank.read_close$_DFF_PP0_ .Q |
    \g_bank[0].u_bank.write_update$_DFF_PP0_ .Q | \g_bank[0].u_bank.write_close$_DFF_PP0_ .Q
  })
);

`undef ELAND_CONFIG_BITS
`undef ELAND_BANKS
