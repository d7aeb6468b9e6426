"""Each domain reset alone, with a transfer in the first cycle after its release."""

FIRST = ["first_lane", "first_engine", "first_egress", "first_eth_tx", "first_rx", "first_sdram", "first_button"]

# each check on its wrong expectation (+plant=<name>), and the words of the
# failure that it must give first
FIRST_PLANTS = {
    "first_lane-taken": ("first_lane", "taken", "never reached the block bus"),
    "first_lane-live": ("first_lane", "live", "expected at least 2000"),
    "first_engine-ready": ("first_engine", "ready", "in the engine's first cycle, expected 1111"),
    "first_engine-lost": ("first_engine", "lost", "expected at least 2240"),
    "first_egress-ready": ("first_egress", "ready", "after the egress reset, expected all high"),
    "first_egress-offset": ("first_egress", "offset", "before the egress reset"),
    "first_eth_tx-ready": ("first_eth_tx", "ready", "expected the waiting ports"),
    "first_eth_tx-quiet": ("first_eth_tx", "quiet", "expected at least 2000 low"),
    "first_eth_tx-rest": ("first_eth_tx", "rest", "dropped, expected stored"),
    "first_rx-commit": ("first_rx", "commit", "in the first cycle after the release was"),
    "first_rx-count": ("first_rx", "count", "overruns rose by 1 across its reset, expected 0"),
    "first_sdram-init": ("first_sdram", "init", "expected at least 400.0"),
    "first_sdram-shift": ("first_sdram", "shift", "at the pins is"),
    "first_button-strobe": ("first_button", "strobe", "expected 1 (RXF# synchronizer)"),
    "first_button-values": ("first_button", "values", "CLIENT_EN reads 00000000 after the button"),
}
