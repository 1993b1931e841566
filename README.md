# Tarpon-TLB

Tarpon-TLB is the eight-bank coalescing translation unit of a GPU processing
cluster, in SystemVerilog, taken from RTL to GDS in ASAP7 at 1.35 GHz
(740.74 ps at SS, 0.63 V, 100 C). A warp request of 32 lanes is coalesced into
up to four cluster lookups a cycle, which a spine broadcasts to eight hardened
bank partitions (`tlb_bank`, placed in mirrored pairs R0 and MY). Misses merge
in each bank's pending-walk table and are answered by a shared four-level
page-table walker over AXI4; software programs the page-table bases and starts
invalidations over APB.

![Routed top, four bank pairs along the spine](doc/layout_top.png)

The picture is the routed top (`tarpon_tlb`) with the bank abstract eight
times, layout of commit a22213d. **The design is not signed off.** The bank
`tlb_bank` is signed off: its whole sign-off run on commit 93ba404 gives
SIGNOFF PASS with 28 checks passing (run `bank_signoff_run7`). The top's
whole sign-off run on the same commit (run `top_whole3`, layout of a22213d)
leaves two checks open: slack (setup -101.1 ps at SS, hold -2.3 ps at FF)
and electrical (54 pins over the slew limit, and one port without a
buffer). Every other check passes, among them DRC, LVS, routing, IR drop,
equivalence, the RTL match, gate-level runs, coverage and mutants; its
levels check, which failed in that run on the bank run's age, passed once
`bank_signoff_run7` stood (run `top_levels3`).

## Targets and results

Figures come from the sign-off command (`signoff run`, whole or `--only` as
named) or from the project's own scripts, on the commit given. The top's
layout is that of a22213d in every top row; later commits changed documents
and the tracking of `build/` only.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Hitting lookups a cycle, 8 banks | at least 3.4 | 3.983 | bench `+test=workload`, top whole sign-off `top_whole3` at 93ba404 |
| Hitting lookups a cycle, 4 banks | at least 2.6 | 3.327 | `make bench-four-banks` at f9d618d |
| Hit latency, every bank, warps of four clusters | at most 11 cycles | 10 | bench `+test=latency`, `top_whole3` |
| Hit latency, recirculated warp (five to eight clusters) | 4 more a pass | 14 | same run |
| Bench runs passing (top) | 12 of 12 | 12 of 12 | same run |
| Reset runs from random starts | all pass | 30 of 30 (starts 2, 4 to 12) | `make bench-random-start` at 61060f8 |
| Coverage, bank | 90% of lines and branches | 99.31% lines, 99.27% branches | `bank_signoff_run7` at 93ba404 |
| Coverage, top | 90% of lines and branches | 99.80% lines, 99.40% branches | `top_whole3` |
| Mutants caught, bank | 85% of 30, 70% of 20 in control | 93.3%, 95% | `bank_signoff_run7` |
| Mutants caught, top | 85% of 30, 70% of 20 in control | 90%, 85% | `top_whole3` |
| Gate-level runs, top, synthesized and routed netlists | 24 of 24 | 24 of 24 | `top_whole3` |
| Bank setup slack, SS, extracted, 5% OCV | at least 0 | +6.3 ps (estimate, SRAM typical view) | `bank_signoff_run7` |
| Bank hold slack, FF | at least 0 | +4.9 ps | same run |
| Bank utilization | 62% | 62.2% | `make signoff`'s utilization item on the layout of 52adfeb |
| Bank die area | at most 16,900 um2 | 16,796 um2 | `bank_signoff_run7` goals check |
| Bank static IR drop | at most 0.5% | 0.44% VDD, 0.43% VSS (estimate, SRAM power from the specification) | same run |
| Bank DRC, LVS, routing, gatesim, equivalence, RTL match | clean | clean | same run |
| Bank cells at synthesis | planned 37,500 | 37,494 | same run |
| Bank clock insertion, SS / FF | 180 ps at SS | 182.7 / 120.6 ps | flow's final report at 52adfeb |
| Top cells at synthesis | planned 78,200 | 78,395 | `top_whole3` size check |
| Top die area | at most 240,000 um2 | 232,077 um2 | `top_whole3` goals check |
| Top routing | no marker, no open or short | passes | `top_whole3` |
| Top setup slack, SS | at least 0 | -101.1 ps (822 of 51,395 endpoints, 20 ns in all), -24.6 ps at TT | `top_whole3` |
| Top hold slack | at least 0 | -2.3 ps at FF (12 endpoints, SM request inputs) | same run |
| Top slew limit, SS | 320 ps | 54 pins over, worst 595 ps | same run |
| Top port buffers | a buffer at each switching port | `axi_arready` meets logic directly | same run |
| Top DRC, LVS, grid, placement, macros, crossings, clocks, sdc, constrained, exceptions | clean | pass | `top_whole3` |
| Top power, workload at TT | none | 474.3 mW, each bank at the 47.22 mW of its own run | same run |
| Top equivalence and RTL match (sign-off, scan held off) | pass | pass | `top_whole3` |
| Top static IR drop, bumps on a 40.32 um grid a rail | at most 2.5% | 1.79% VDD, 1.54% VSS | `top_whole3` |
| Summed IR drop at the banks' pins, both levels | at most 3% | 2.23% VDD, 1.93% VSS | `make ir-sum` on `bank_signoff_run7` and `top_whole3` |
| Port registers from the mean clock arrival | within 37 ps (5% of the period) | 16.0 ps at SS, 13.6 at TT, 14.8 at FF | `top_whole3` clocks check |
| Clock slew at the register pins, TT | at most 60 ps | 40.7 ps | same check |
| Top mean clock arrival, SS / FF | 440 / 310 ps (latency budget) | 480.5 / 338.4 ps | flow's final report at a22213d |
| Every register of both levels from the mean, SS / FF | within 37 ps | 18.5 below to 38.9 above / 16.8 below to 33.2 above (means 489.8 and 352.6 ps) | `make signoff-dry`, same runs |
| SLVT share | at most 35% | bank 4.6%, top 24.0% | `scripts/slvt_share.tcl` at 52adfeb and a22213d |
| Flat timing across both levels | closes in every mode | func setup -87.0 ps at SS, hold -6.7 ps at FF; out of the banks -50.5 ps; shift setup passes | `make signoff-dry` on `bank_signoff_run7` and `top_whole3` |
| Scan shift through every chain, routed netlists | passes | 37 chains at two levels, 2,368 bits, all pass | CI `scan_shift` on a clean checkout of dcc922b; `make signoff-dry` |
| No control output unknown after reset, from X | passes | passes, both levels, RTL and routed netlists | CI `unknown_start`, same checkout |
| Bank routed netlist equal to RTL | proved | proved in 7 s | CI `bank_equivalence`, same checkout |
| Top routed netlist equal to RTL | proved | proved in 16 s | CI `top_equivalence`, same checkout |

Figures marked estimate rest on the SRAMs' typical-only timing view (derated
10%) or on the specification's SRAM power figures. Run records are under
`runs/`: `runs.csv` has a row for each run that decided something,
`clock_latency.rst` the clock trees and the SM port paths, and
`signoff_levels.rst` the whole runs.

## RTL freeze

The RTL was frozen at commit 782e5cb. Three changes followed, each with its
reason from a report, a review or a failing test, and each entered in the
review table: the APB port drops its request on a core reset in every state
(A1, 61060f8), and the SM response path loads the next register whenever it
is empty and lets `sm_rsp_ready` select the output register's next value
last, with the priority moving only when a choice is popped (M0 to M2,
28f4cde). The routed outlines are:

| Level | Die | Area | Note |
|---|---|---|---|
| `tlb_bank` | 129.60 x 129.60 um | 16,796 um2 | 62.2% utilization of its 16,241 um2 core |
| `tarpon_tlb` | 332.64 x 697.68 um | 0.2321 mm2 | eight banks, 69.12 um spine, 82.08 and 60.48 um bands |

## What is open

Every miss stands in `signoff/pending` with its figure and cause. In short:

- Top setup misses by 101.1 ps at SS (822 endpoints). The SM output
  register and its ready toggles lose 70 to 80 ps of the 260 ps that the
  480 ps input delay leaves to the derates between a reference register at
  the mean arrival and the capturing register, and the ready tree and its
  multiplexer take about 190 ps. The coalescer's stage 1 and 2 follow
  (long placed wires and an early gated clock), then the SM request inputs.
  The clock latency fell from 601 to 480 ps at SS, ready now reaches 300
  loads and selects last, and surplus hold padding is taken out on the
  routed top; from -129.0 ps and 2,138 endpoints before.
- Top hold misses by 2.3 ps at FF on 12 SM request inputs: sign-off's
  extraction reads 10 ps less hold there than the flow's, whose ECO stage
  keeps 8 ps.
- 54 pins break the 320 ps slew limit, mostly the scan enable into the
  merge FIFOs and the coalescer's stage 1 and 3 inputs: long nets that the
  global routes lengthened through the south band's congestion. Slew repair
  on the routed top did not converge in the router. `axi_arready` lost its
  port buffer in the placement stage's repairs.
- The clock latency budget of 440 ps at SS is missed by about 40 ps; every
  register of both levels lies within 39 ps of the common mean at SS, 2 ps
  over the 37 ps that `make signoff` holds it to.
- Flat timing misses as the top does, and out of the banks by 50.5 ps
  (the far pair's response valid into the merge's precomputed grant).
- `make signoff` has not been run whole from a clean checkout. Its parts
  ran on 93ba404: both whole runs, and `make signoff-dry` on them, which
  passes 9 of its 11 items and fails flat timing and the clock check.

## Use

The tools that the flow needs are the machine's synthesis, layout, simulation
and equivalence tools, OpenROAD, KLayout, Verilator and the sign-off command
`signoff`, which is the project's sign-off; `tools/README.rst` names each tool,
its version and the steps it runs.

    make place          # both levels through placement
    make route          # both levels through detailed routing and GDS
    make bench          # the twelve bench runs
    make bench-four-banks
    make model          # the protocol models (outside CI)
    make flat-timing    # both levels flat, func and shift, SS and FF
    make ir-sum         # IR drop of both levels summed per rail
    make scan-shift unknown-start
    make signoff        # every level rebuilt to GDS, signed off and checked (outside CI)
    make views          # hand-off views of each level, checked against its layout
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
