# Four-state reset check 01: ght_top in Icarus

The RTL is that of commit 4fcf136 (unchanged at a3bda3b). `sim/xcheck/tb_xcheck.sv`
drives clk25, PIXCLK (21 MHz) and RXC (125 MHz), holds every other input low, with
pull-ups on the I2C and MDIO lines and a weak pull-down on `sram_dq`, and releases
`reset_n` at 1 us. Each pin group is watched for 60 us, from 2 us after the reset of
its own domain is released (clk_sys for led, phy_mdc, phy_reset_n and strobe, clk_tx
for the RGMII pins, clk_mem for the SRAM pins), and every change is checked for X
or Z. `PHY_RESET_CYCLES` is 1,000 so that `phy_reset_n` rises inside the window.
We ran `make -C sim/xcheck run`, which builds and simulates in 17 s.

## Icarus and the RTL

Icarus 13 does not build the RTL as it stands. `sim/xcheck/icarus_compat.py` makes
rewritten copies of 14 files under `build/xcheck/compat`. Every edit is a literal
text or a loop unroll, and the script stops when a text is no longer found.

| Construct that fails in Icarus 13 | Files | Rewrite |
| --- | --- | --- |
| unpacked (and packed) array localparam ("sorry: not supported yet") | ght_cordic | flat vector and part select |
| named struct assignment pattern `'{valid: ...}` (syntax error) | ght_peak_search, ght_result | member by member |
| `foreach` over a struct member (syntax error) | ght_vote_lane | unrolled |
| loop variable indexing a multi-dimensional packed array that is then bit or part selected ("must be constant here") | ght_vote_lane, ght_crossbar, ght_accumulator, ght_peak_search, ght_result, ght_lane_fifo | loops unrolled, or a case on the index |
| member select of an element of an unpacked struct array (assertion in elab_expr.cc) | ght_lane_fifo, ght_peak_search | packed array with the same indices |
| conditional of two enum labels assigned to the enum ("requires an explicit cast") | ght_table_store, ght_readback, ght_cmd, ght_mac_rx, ght_mac_tx | cast to `state_t` |
| package import in a module header, in a file found through `-y` | ght_capture, ght_frontend | file named on the command line, package named in the override |

Icarus also prints 9,806 warnings that an `always_comb` with a constant select is
sensitive to the whole vector. That costs time only. `tb_xcheck.sv` itself builds
as it is, once a wait on a function call was replaced by a wait on a wire.

## Result

```
PASS reset release: every domain out of reset at 39199.0 ns
PASS led: led=00
FAIL rgmii_tx (phy_txc, phy_tx_ctl, phy_txd): unknown at 24546 changes, first at 3020.0 ns phy_txc=0 phy_tx_ctl=0 phy_txd=xxxx
PASS phy_control (phy_mdc, phy_reset_n): phy_mdc=0 phy_reset_n=1
PASS sram_clk: sram_clk=0
PASS sram_a: sram_a=0000000000000000000
PASS sram_control (cen_n, ce_n, we_n, oe_n, adv_ld_n, bw_n, zz): cen_n=0 ce_n=1 we_n=1 oe_n=0 adv_ld_n=0 bw_n=0000 zz=0
PASS strobe: strobe=0
7 passed, 1 failed
FATAL: tb_xcheck.sv:215: unknown on an output pin
```

`phy_txd` is unknown from the release of the tx reset until the first frame. In
`ght_mac_tx.sv` the byte register `tx_data` has no reset and is not assigned in
IDLE, so the ODDRX1F cells pass its power-up value to the pins once their own reset
ends. TX_CTL is low, so a PHY ignores those nibbles, and on the device the
flip-flops configure to zero. It still leaves the pins undefined in simulation,
and by the code the gap and idle after a frame carry its last FCS byte. The fix belongs to the owner of
`rtl/net/ght_mac_tx.sv`: set `tx_data <= 8'h00` in IDLE (or in the reset branch).
We tried the IDLE assignment in a copy under `build/xcheck/fixed`:

| Run | phy_txd after tx reset | Result |
| --- | --- | --- |
| RTL as committed | `xxxx` at 24,546 changes | 7 passed, 1 failed |
| `tx_data <= 8'h00` in IDLE (copy) | `0000` | 8 passed, 0 failed |
| planted fault, PHY reset counter without reset | `phy_reset_n=x` as well | 6 passed, 2 failed |

The planted fault (`make -C sim/xcheck planted`) is a copy of `ght_top.sv` in
`build/xcheck/planted` whose `phy_reset_count` lost its `rst_sys` branch. The check
reported `FAIL phy_control (...): unknown at 1 changes, first at 3022.0 ns
phy_mdc=0 phy_reset_n=x`.

## Verilator fallback

`make -C sim/xcheck verilator` builds the original RTL with `--x-assign unique
--x-initial unique` and runs it with `+verilator+rand+reset+2` and seeds 1 and 2.
Verilator has no X, so its own group checks always pass. We compare the two pin
traces at 1 ns steps instead. It found the same pin (`FAIL phy_txd: differs in
49092 of 98184 samples, first at 3016.0 ns`, 15 passed, 1 failed), and with the
planted fault also `FAIL phy_reset_n: differs in 822 of 98184 samples`. A fault
whose effect converges within the window (a counter that saturates the same way
from any start) is invisible to this comparison, so it is not a four-state check.

Not checked: the inout pins (`sram_dq`, `sen_scl`, `sen_sda`, `phy_mdio`), any pin
after a frame, a second reset while running, and a PLL losing lock. The rewritten
copies were not checked for equivalence with the RTL beyond reading the edits.

## After the fix

`ght_mac_tx` now drives `tx_data` to zero in IDLE. `make -C sim/xcheck run` then
printed every pin group as PASS and `8 passed, 0 failed`; the network unit
testbench (11,038 checks and the MAC length test) and `make -C sim/tb ci`
(107 passed) still pass.
