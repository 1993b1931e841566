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
times, layout of commit c1b887f.

**Release 1.0 is not signed off.** Its sign-off is `make signoff`, run once
from a clean clone of c1b887f (run `release_c1b887f`, 2 hours 56 minutes),
and later commits of the release leave every input of the layouts unchanged
(they changed the bench, the records, the documents and the recording of
sign-off figures); the flow rebuilt the same layouts byte for byte from a
clean clone. The bank `tlb_bank` is signed off: SIGNOFF
PASS with 29 checks. The top ends SIGNOFF FAIL with 27 checks passing: slack
(setup -83.1 ps at SS) and electrical (32 pins over the slew limit) are open,
and the record check failed because the recorded figures were those of the
run before. Of the project's own items, flat timing and the clock spread
across both levels fail; the other nine pass.

## Targets and results

Figures come from the release run unless another run is named: the sign-off
command (`signoff run`, whole or `--only` as named) or the project's own
items of `make signoff`.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Hitting lookups a cycle, 8 banks | at least 3.4 | 3.983 | bench `+test=workload`, `release_c1b887f` |
| Hitting lookups a cycle, 4 banks | at least 2.6 | 3.327 | `make bench-four-banks` at f9d618d |
| Hit latency, every bank, warps of four clusters | at most 11 cycles | 10 | bench `+test=latency`, `release_c1b887f` |
| Hit latency, recirculated warp (five to eight clusters) | 4 more a pass | 14 | same run |
| Bench runs passing (top) | 12 of 12 | 12 of 12 | same run; 12 of 12 again with the bench of 6af4754 |
| Reset runs from random starts | all pass | 30 of 30 (starts 2, 4 to 12) | `make bench-random-start` at 61060f8 |
| Coverage, bank | 90% of lines and branches | 99.31% lines, 99.27% branches | `release_c1b887f` |
| Coverage, top | 90% of lines and branches | 99.80% lines, 99.40% branches | `release_c1b887f`; the same at 6af4754 |
| Mutants caught, bank | 85% of 30, 70% of 20 in control | 93.3%, 95% | `release_c1b887f`, and the same at 6af4754 (survivors 4, 10 and 92 have no effect at the ports, `runs/mutant_survivors.rst`) |
| Mutants caught, top | 85% of 30, 70% of 20 in control | 96.7%, 95% (90% and 85% with the bench of c1b887f) | `--only bench,coverage,mutants` at 6af4754 (survivors 5 and 105 have no effect at the ports) |
| Gate-level runs, top, synthesized and routed netlists | 24 of 24 | 24 of 24 | `release_c1b887f` |
| Bank setup slack, SS, extracted, 5% OCV | at least 0 | +6.3 ps (estimate, SRAM typical view) | `release_c1b887f` |
| Bank hold slack, FF | at least 0 | +4.9 ps | same run |
| Bank utilization | 62% | 62.2% | same run |
| Bank die area | at most 16,900 um2 | 16,796 um2 | same run, goals check |
| Bank static IR drop | at most 0.5% | 0.44% VDD, 0.43% VSS (estimate, SRAM power from the specification) | same run |
| Bank DRC, LVS, routing, gatesim, equivalence, RTL match | clean | clean | same run |
| Bank cells at synthesis | planned 37,500 | 37,494 | same run |
| Bank clock insertion, SS / FF | 180 ps at SS | 182.7 / 120.6 ps | flow's final report, same run |
| Top cells at synthesis | planned 78,200 | 78,395 | same run, size check |
| Top die area | at most 240,000 um2 | 232,076 um2 | same run, goals check |
| Top routing | no marker, no open or short | passes | same run |
| Top setup slack, SS | at least 0 | **-83.1 ps** (1,612 of 51,395 endpoints, 45.7 ns in all), -8.7 ps at TT | same run |
| Top hold slack | at least 0 | +5.3 ps at FF | same run |
| Top slew limit, SS | 320 ps | **32 pins over**, worst 607 ps | same run |
| Top port buffers | a buffer at each switching port | every port | same run |
| Top DRC, LVS, grid, placement, macros, crossings, clocks, sdc, constrained, exceptions | clean | pass | same run |
| Top power, workload at TT | none | 474.1 mW, each bank at the 47.22 mW of its own run | same run |
| Top equivalence and RTL match (sign-off, scan held off) | pass | pass | same run |
| Top static IR drop, bumps on a 40.32 um grid a rail | at most 2.5% | 1.79% VDD, 1.50% VSS | same run |
| Summed IR drop at the banks' pins, both levels | at most 3% | 2.23% VDD, 1.93% VSS | same run, `ir_sum` item |
| Port registers from the mean clock arrival | within 37 ps (5% of the period) | 19.7 ps at SS | same run, clocks check |
| Clock slew at the register pins, TT | at most 60 ps | 43.9 ps | same check |
| Top mean clock arrival, SS / TT / FF | 440 ps at SS (latency budget) | **533.7** / 435.7 / 383.6 ps | same check |
| Every register of both levels from the mean, SS / FF | within 37 ps | **21.2 below to 88.9 above** / 19.3 below to 68.0 above (means 516.4 and 373.9 ps) | same run, `clock_levels` item |
| SLVT share | at most 35% | bank 4.6%, top 22.9% | same run, `slvt_share` item |
| Flat timing across both levels | closes in every mode | **func setup -68.9 ps at SS, hold -5.0 ps at FF**; out of the banks -4.8 ps; shift setup passes | same run, `flat_timing` item |
| Scan shift through every chain, routed netlists | passes | 37 chains at two levels, 2,368 bits, all pass | same run, `scan_shift` item |
| No control output unknown after reset, from X | passes | passes, both levels, RTL and routed netlists | same run, `unknown_start` item |
| Bank routed netlist equal to RTL | proved | proved in 6 s | same run; CI |
| Top routed netlist equal to RTL | proved | proved in 13 s | same run; CI |
| Hand-off views checked against the layouts | pass | 38 of 38 | `make views` on the release layouts |
| CI on a clean checkout | about 30 minutes | 1,769 s | CI service at 8869d9a |

Bold figures miss. Figures marked estimate rest on the SRAMs' typical-only
timing view (derated 10%) or on the specification's SRAM power figures. Run
records are under `runs/`: `runs.csv` has a row for each run that decided
something, `signoff_levels.rst` the whole runs and the release run,
`top_slew_wires.rst` the slew work of this release, `clock_latency.rst` the
clock trees and the SM port paths, and `mutant_survivors.rst` the mutants.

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

- Top setup misses by 83.1 ps at SS (1,612 endpoints). The worst path runs
  from `sm_rsp_ready` through two hold cells on the ready trunk (57 ps),
  which `u_merge.output_response_q[24]` needs because its clock arrives
  61.5 ps after the reference register at FF (one of them from the routed
  repair round's new 10 ps hold margin); the derates between the
  reference register and the capturing one take another 70 ps. The
  coalescer's stage 1 and the SM request inputs follow; the request
  registers sit early at SS and late at FF, so their hold padding costs
  setup.
- 32 pins break the 320 ps slew limit at SS: nets from the spine beside the
  first bank pair into the south band's top row, which setup repair left
  unbuffered after placement had cut them at 70 um, and the scan enable to
  the coalescer's stage clock gates, which setup repair moved 190 um after
  the tree. Three other repairs were tried and not kept
  (`runs/top_slew_wires.rst`).
- The top's clock arrives at 533.7 ps at SS against the latency budget of
  440 ps, and the registers of both levels lie up to 88.9 ps above their
  mean (the request skid register), against 37 ps.
- Flat timing misses as the top does (-68.9 ps), and flat hold by 5.0 ps at
  FF on a short branch of the ready path.
- The top's record check failed in the release run because the recorded
  figures were those of the run before. Sign-off has since recorded the
  release layout's slack figures, and `make signoff` now records its runs'
  figures.
- Two mutants of the top's draw and three of the bank's survive; each is
  argued to have no effect at the ports, without a proof.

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

CI runs the sign-off command's bench and coverage checks on both levels and
its mutant check on the top, both layouts to GDS with the flow's checks
against `signoff/pending`, the layout checks, the early sign-off, scan shift,
the unknown start and the equivalence of both levels. Outside CI, for time:
`make signoff` (about 3 hours), the bank's mutants (25 minutes), `make model`
and `make views`.


## Documents

- *Tarpon-TLB specification*: units, pipeline, floorplan, clocking, budgets.
- *Tarpon-TLB interface*: the ports, registers and race outcomes.
- *Tarpon-TLB design review*: the review findings and what covers each.
- *Tarpon-TLB integration notes*: what the chip must provide.
- *Floorplan, power grid and budgets*: the layout as built.
- The protocol models' note, and the run records under `runs/`.

All of them are under `doc/`.
