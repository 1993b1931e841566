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
times, layout of commit ba4e3dc.

**The design is not signed off.** Its latest sign-off is `make signoff` on
commit ba4e3dc (run `signoff_ba4e3dc`, 2 hours 26 minutes), in a clone whose
build folder held the stages of 0e24200: every stage whose inputs had changed
was rebuilt, the top from its global placement to GDS, and the bank's layout
came out byte for byte that of 52adfeb. Later commits change only the
records, the documents and `signoff/pending`. The bank `tlb_bank` is signed
off: SIGNOFF PASS with 28 checks. The top ends SIGNOFF OPEN with 28 checks
passing and one open, slack: setup -54.5 ps at SS (TT is met) and hold
-2.2 ps at FF on 56 SM request inputs, both listed in `signoff/pending`. Of
the project's own items, flat timing fails as the top does; the other ten
pass, the clock spread across both levels among them since the placement
copies the clock gates of spread registers. Release 1.0 (tag v1.0, layout of
c1b887f, top setup -83.1 ps and 32 pins over the slew limit) is recorded in
`runs/signoff_levels.rst`.

## Targets and results

Figures come from the run `signoff_ba4e3dc` unless another run is named:
the sign-off command (`signoff run`, whole or `--only` as named) or the
project's own items of `make signoff`.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Hitting lookups a cycle, 8 banks | at least 3.4 | 3.983 | bench `+test=workload`, `signoff_ba4e3dc` |
| Hitting lookups a cycle, 4 banks | at least 2.6 | 3.327 | `make bench-four-banks` at f9d618d |
| Hit latency, every bank, warps of four clusters | at most 11 cycles | 10 | bench `+test=latency`, `signoff_ba4e3dc` |
| Hit latency, recirculated warp (five to eight clusters) | 4 more a pass | 14 | same run |
| Bench runs passing (top) | 12 of 12 | 12 of 12 | same run |
| Reset runs from random starts | all pass | 30 of 30 (starts 2, 4 to 12) | `make bench-random-start` at 61060f8 |
| Coverage, bank | 90% of lines and branches | 99.31% lines, 99.27% branches | `signoff_ba4e3dc` |
| Coverage, top | 90% of lines and branches | 99.80% lines, 99.40% branches | `signoff_ba4e3dc` |
| Mutants caught, bank | 85% of 30, 70% of 20 in control | 93.3%, 95% | `signoff_ba4e3dc` (survivors 4, 10 and 92 have no effect at the ports, `runs/mutant_survivors.rst`) |
| Mutants caught, top | 85% of 30, 70% of 20 in control | 96.7%, 95% | `signoff_ba4e3dc` (survivors 5 and 105 have no effect at the ports) |
| Gate-level runs, top, synthesized and routed netlists | 24 of 24 | 24 of 24 | `signoff_ba4e3dc` |
| Bank setup slack, SS, extracted, 5% OCV | at least 0 | +6.3 ps (estimate, SRAM typical view) | `signoff_ba4e3dc` |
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
| Top setup slack, SS | at least 0 | **-54.5 ps** (366 of 51,462 endpoints, 5.7 ns in all); +12.6 ps at TT | same run |
| Top hold slack | at least 0 | **-2.2 ps** at FF (56 SM request inputs); +9.5 ps at TT | same run |
| Top slew, load and fanout limits, every corner and mode | within limits | every item passes (13 of 13) | same run |
| Top port buffers | a buffer at each switching port | every port | same run |
| Top DRC, LVS, grid, placement, macros, crossings, clocks, sdc, constrained, exceptions | clean | pass | same run |
| Top power, workload at TT | none | 467.6 mW, each bank at the 47.22 mW of its own run | same run |
| Top equivalence and RTL match (sign-off, scan held off) | pass | pass | same run |
| Top static IR drop, bumps on a 40.32 um grid a rail | at most 2.5% | 1.79% VDD, 1.50% VSS | same run |
| Summed IR drop at the banks' pins, both levels | at most 3% | 2.23% VDD, 1.93% VSS | same run, `ir_sum` item |
| Port registers from the mean clock arrival | within 37 ps (5% of the period) | 15.6 ps | same run, clocks check |
| Clock slew at the register pins, TT | at most 60 ps | 41.9 ps | same check |
| Top mean clock arrival, SS / TT / FF | 440 ps at SS (latency budget) | **484.6** / 397.8 / 351.5 ps | same check |
| Every register of both levels from the mean, SS / FF | within 37 ps | 20.9 below to 28.0 above / 18.5 below to 15.2 above (means 477.6 and 351.1 ps) | same run, `clock_levels` item |
| SLVT share | at most 35% | bank 4.6%, top 21.1% | same run, `slvt_share` item |
| Flat timing across both levels | closes in every mode | **func setup -54.7 ps at SS, hold -3.2 ps at FF**, both the top's own paths; out of the banks +22.6 ps; shift setup passes | same run, `flat_timing` item |
| Scan shift through every chain, routed netlists | passes | 37 chains at two levels, 2,368 bits, all pass | same run, `scan_shift` item |
| No control output unknown after reset, from X | passes | passes, both levels, RTL and routed netlists | same run, `unknown_start` item |
| Bank routed netlist equal to RTL | proved | proved in 5 s, RTL to synthesis and synthesis to routed | same run; CI |
| Top routed netlist equal to RTL | proved | proved in 11 s, RTL to synthesis and synthesis to routed register by register | same run; CI |
| Hand-off views checked against the layouts | pass | 38 of 38 | `make views` in the clean clone of 72aec39 below, whose layouts are those of ba4e3dc byte for byte |
| CI on a clean checkout | about 30 minutes | 1,607 s, 15 of 15 steps pass | `make ci CI_CORES=3` in a clean clone of 72aec39 with an empty build folder, beside a sign-off run on 4 cores |

Bold figures miss. Figures marked estimate rest on the SRAMs' typical-only
timing view (derated 10%) or on the specification's SRAM power figures. Run
records are under `runs/`: `runs.csv` has a row for each run that decided
something, `signoff_levels.rst` the whole runs, `top_clock_gates.rst` and
`top_routed_rounds.rst` the work since release 1.0, `top_late_clusters.rst`
the late clock clusters, the merge's long paths and two trials on them,
`top_gate_copies.rst` the copies of the clock gates that closed the spread,
`top_slew_wires.rst` the slew work of that release, `clock_latency.rst` the
clock trees and the SM port paths, and `mutant_survivors.rst` the mutants.

## RTL freeze

The RTL was frozen at commit 782e5cb. Four changes followed, each with its
reason from a report, a review or a failing test, and each entered in the
review table: the APB port drops its request on a core reset in every state
(A1, 61060f8), the SM response path loads the next register whenever it
is empty and lets `sm_rsp_ready` select the output register's next value
last, with the priority moving only when a choice is popped (M0 to M2,
28f4cde), and each merge queue reads its entries at both registered pointers
before the record of the last edge picks one (M3, d424c59, proved equal to
the version before). The routed outlines are:

| Level | Die | Area | Note |
|---|---|---|---|
| `tlb_bank` | 129.60 x 129.60 um | 16,796 um2 | 62.2% utilization of its 16,241 um2 core |
| `tarpon_tlb` | 332.64 x 697.68 um | 0.2321 mm2 | eight banks, 69.12 um spine, 82.08 and 60.48 um bands |

## What is open

Every miss stands in `signoff/pending` with its figure and cause. In short:

- Top setup misses by 54.5 ps at SS (366 endpoints, 5.7 ns in all); TT is
  met. The worst paths are the merge's: the ready toggles and the ready-seen
  bits beside the merge queues reach the SM output register over about
  270 um and 11 gates (-54.5 and -42.7 ps), and `sm_rsp_ready` reaches the
  toggles and the output register (-49.7 and -49.0 ps, 265 endpoints), where
  the derates between the reference register at the mean arrival and the
  capturing one take about 50 ps of the 260 ps that the port budget leaves.
  The coalescer's stage 0 into stage 1 (-30.3 ps) and the SM request inputs
  (-24.8 ps, 48 endpoints) follow. Holding the queue entries in a region
  near the SM pins lost setup (`runs/top_late_clusters.rst`); what is left
  is a response path whose output register does not wait in the same cycle
  for a queue head 270 um away.
- Top hold misses by 2.2 ps at FF on 56 SM request inputs, where sign-off's
  reference register is a request register 53 ps ahead of the capturing one
  with the derates; the flow reads +6.2 ps. A hold margin for the port
  inputs in the last routed round brought it to -1.1 ps on 6 endpoints at
  the cost of 910 setup endpoints (`runs/top_gate_copies.rst`).
- The top's clock arrives at 484.6 ps at SS against the latency budget of
  440 ps.
- Flat timing misses as the top does: setup -54.7 ps at SS, hold -3.2 ps at
  FF on an SM request input.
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
