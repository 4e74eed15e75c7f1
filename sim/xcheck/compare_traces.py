#!/usr/bin/env python3
"""Compares the pin traces of two Verilator runs with different power-up values."""
import sys

PINS = ["led", "phy_txc", "phy_tx_ctl", "phy_txd", "phy_mdc", "phy_reset_n", "sram_clk",
        "sram_a", "sram_cen_n", "sram_ce_n", "sram_we_n", "sram_oe_n", "sram_adv_ld_n",
        "sram_bw_n", "sram_zz", "strobe"]


def read(path):
    with open(path) as trace:
        return [line.split() for line in trace if line.strip()]


def main():
    first, second = read(sys.argv[1]), read(sys.argv[2])
    if not first or len(first) != len(second):
        print(f"FAIL traces: {len(first)} and {len(second)} samples")
        print("0 passed, 1 failed")
        return 1

    # Columns are the time, its unit, then one per pin
    passed = failed = 0
    for column, pin in enumerate(PINS, start=2):
        differ = [a for a, b in zip(first, second) if a[column] != b[column]]
        if differ:
            print(f"FAIL {pin}: differs in {len(differ)} of {len(first)} samples, "
                  f"first at {differ[0][0]} ns")
            failed += 1
        else:
            passed += 1
    print(f"{passed} pins equal in both runs")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
