# Tarpon-TLB

Tarpon-TLB is the eight-bank coalescing translation unit of a GPU processing
cluster, in SystemVerilog, taken from RTL towards GDS in ASAP7 at 1.35 GHz
(740.74 ps at SS, 0.63 V, 100 C). A warp request of 32 lanes is coalesced into
up to four cluster lookups a cycle, which a spine broadcasts to eight hardened
bank partitions (`tlb_bank`, placed in mirrored pairs R0 and MY). Misses merge
in each bank's pending-walk table and are answered by a shared four-level
page-table walker over AXI4; software programs the page-table bases and starts
invalidations over APB.

![Placed top, four bank pairs along the spine](doc/layout_top.png)

The picture is the placed top (`tarpon_tlb`) with the bank abstract eight
times. **The design is not signed off.** The bank has a routed database and GDS
and passes 24 of the sign-off checks; the top is placed, and its routing does
not yet converge.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Hitting lookups a cycle, 8 banks | at least 3.4 | 3.983 | bench `+test=workload`, signoff `--only lock,design,bench` at f9d618d |
| Hitting lookups a cycle, 4 banks | at least 2.6 | 3.327 | `make bench-four-banks` at f9d618d |
| Hit latency, worst bank, warps of four clusters | at most 11 cycles | 10 | bench `+test=latency` at f9d618d |
| Hit latency, recirculated warp (five to eight clusters) | 4 more a pass | 14 | bench `+test=latency` at f9d618d |
| Bench runs passing (top) | 11 of 11 | 11 of 11 | signoff `--only lock,design,bench` at f9d618d |
| Bank setup slack, SS, extracted, 5% OCV | at least 0 | +3.6 ps (estimate, SRAM typical view) | bank whole sign-off, runs/ `bank_signoff_whole` |
| Bank hold slack, FF | at least 0 | +1.4 ps | same run |
| Bank utilization | 62% | 62.6% | same run |
| Bank static IR drop | at most 0.5% | 0.46% (estimate, SRAM power from the specification) | same run |
| Bank DRC and LVS | clean | clean (0 markers beyond a stock block's) | same run |
| Bank cells at synthesis | planned 32,000 | 37,494 | same run |
| Top cells at synthesis | planned 35,000 | 77,191 | runs/ `top_place` |
| Top placed WNS, SS, ideal clocks | within -37 ps | -22.7 ps | runs/ `top_place` |
| Top routed, extracted | no markers, slack at least 0 | 23,696 router markers, setup -262.9 ps, hold -35.7 ps | runs/ `top_global_route`, commit 3cc8fa2 |
| Mutants caught, top bench | 85% of 30, 70% of 20 in control | 80% (24 of 30); control passes | signoff `--only mutants` at f9d618d |
| Bank routed netlist equal to RTL | proved | proved | `tools/equiv.sh` at c914234 |
| Flat timing across both levels | closes in every mode | not run | |
| Summed IR drop, both levels | at most 3% | not run (top grid has no sources yet) | |

Figures marked estimate rest on the SRAMs' typical-only timing view (derated
10%) or on the specification's SRAM power figures. The bank's sign-off figures
come from the bank RTL of commit 5c3242a and the flow committed at c657246.

## What is open

Every miss stands in `signoff/pending` with its figure and cause. In short:

- The top does not route: the spine's mouth is full and the clock tree adds
  about 590 ps of latency, so hold repair adds tens of thousands of buffers
  (`runs/`).
- The bank's coverage (81.8% of branches), mutants (33% and 25% in the bank's
  own sign-off run) and gate simulation from an all-ones start fail; the bench
  reaches the bank only through the top. RTL assertions fire before reset has
  acted when the simulation starts from random or all-ones state.
- The top's mutants are at 80% of 30, below 85%.
- No whole sign-off run of the top has been made, and flat timing across both
  levels and the summed IR drop are not done. The scan shift simulation passes
  on both routed netlists (`make scan-shift`). RTL freeze is not declared.
- CI stops the top at placement, because its routing does not converge.

## Use

The tools that the flow needs are the machine's synthesis, layout, simulation
and equivalence tools, OpenROAD, KLayout, Verilator and the sign-off command
`signoff`, which is the project's sign-off; `tools/README.rst` names each tool,
its version and the steps it runs.

    make place          # both levels through placement
    make route          # both levels through detailed routing and GDS
    make bench          # the eleven bench runs
    make bench-four-banks
    make model          # the protocol models (outside CI)
    make ci             # the test command: what CI runs

`make ci` is the test command. `.ci/run` installs what it needs and calls it.

## Documents

- *Tarpon-TLB specification*: units, pipeline, floorplan, clocking, budgets.
- *Tarpon-TLB interface*: the ports, registers and race outcomes.
- *Tarpon-TLB design review*: the review findings and what covers each.
- *Tarpon-TLB integration notes*: what the chip must provide.
- *Floorplan, power grid and budgets*: the layout as built.
- The protocol models' note, and the run records under `runs/`.

All of them are under `doc/`.
