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
times, layout of commit 8946bb2, which bc05fe2 rebuilds byte for byte.

**The design is not signed off.** Its latest sign-off is `make signoff` from
a fresh clone of commit bc05fe2 with an empty build folder (run
`signoff_bc05fe2`, 4 hours 41 minutes), which built both levels to GDS byte for byte
as at 8946bb2. The bank `tlb_bank` is signed off: SIGNOFF PASS with 27
checks. The top ends SIGNOFF OPEN with 27 checks passing and one open item,
`slack:setup/func/SS`: setup -46.6 ps at SS on 557 endpoints (TT is met),
listed in `signoff/pending`. Hold passes at every corner, by 0.011 ps at FF,
which is a thin margin. In the clone the lock check had no copy of the locked
limits beside it and was not applicable; run on its own at bc05fe2 it passes
at both levels. Of the project's own items, flat timing fails (setup -37.5 ps
at SS, hold -1.2 ps at FF) and the other twelve pass, the four-bank
throughput and the reset runs from random starts among them. Later commits
change only the records and the documents. Release 1.0 (tag v1.0, layout of
c1b887f, top setup -83.1 ps and 32 pins over the slew limit) is recorded in
`runs/signoff_levels.rst`.

## Targets and results

Figures come from the run `signoff_bc05fe2` unless another run is named:
the sign-off command (`signoff run`, whole or `--only` as named) or the
project's own items of `make signoff`.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Hitting lookups a cycle, 8 banks | at least 3.4 | 3.983 | bench `+test=workload`, `signoff_bc05fe2` |
| Hitting lookups a cycle, 4 banks | at least 2.6 | 3.327 | same run, `four_banks` item |
| Hit latency, every bank, warps of four clusters | at most 11 cycles | 10 | bench `+test=latency`, `signoff_bc05fe2` |
| Hit latency, recirculated warp (five to eight clusters) | 4 more a pass | 14 | same run |
| Bench runs passing (top) | 12 of 12 | 12 of 12 | same run |
| Reset runs from random starts | all pass | 36 of 36 (starts 1 to 12) | same run, `random_start` item |
| Coverage, bank | 90% of lines and branches | 99.31% lines, 99.27% branches | `signoff_bc05fe2` |
| Coverage, top | 90% of lines and branches | 99.80% lines, 99.41% branches | `signoff_bc05fe2` |
| Mutants caught, bank | 85% of 30, 70% of 20 in control | 93.3%, 95% | `signoff_bc05fe2` (survivors 4, 10 and 92 have no effect at the ports, `runs/mutant_survivors.rst`) |
| Mutants caught, top | 85% of 30, 70% of 20 in control | 96.7%, 95% | `signoff_bc05fe2` (survivors 5 and 105 have no effect at the ports) |
| Gate-level runs, top, synthesized and routed netlists | 24 of 24 | 24 of 24 | `signoff_bc05fe2` |
| Bank setup slack, SS, extracted, 5% OCV | at least 0 | +6.3 ps (estimate, SRAM typical view) | `signoff_bc05fe2` |
| Bank hold slack, FF | at least 0 | +4.9 ps | same run |
| Bank utilization | 62% | 62.2% | same run |
| Bank die area | at most 16,900 um2 | 16,796 um2 | same run, goals check |
| Bank static IR drop | at most 0.5% | 0.44% VDD, 0.43% VSS (estimate, SRAM power from the specification) | same run |
| Bank DRC, LVS, routing, gatesim, equivalence, RTL match | clean | clean | same run |
| Bank cells at synthesis | planned 37,500 | 37,494 | same run |
| Bank clock insertion, SS / FF | 180 ps at SS | 182.7 / 120.6 ps | flow's final report, same run |
| Top cells at synthesis | planned 78,200 | 81,142 (78,395 before the merge queues' two reads) | same run, size check |
| Top die area | at most 240,000 um2 | 232,076 um2 | same run, goals check |
| Top routing | no marker, no open or short | passes | same run |
| Top setup slack, SS | at least 0 | **-46.6 ps** (557 of 51,431 endpoints, 6.2 ns in all); +10.0 ps at TT | same run |
| Top hold slack | at least 0 | +0.011 ps at FF (SM request inputs); +10.3 ps at TT | same run |
| Top slew, load and fanout limits, every corner and mode | within limits | every item passes (13 of 13) | same run |
| Top port buffers | a buffer at each switching port | every port | same run |
| Top DRC, LVS, grid, placement, macros, crossings, clocks, sdc, constrained, exceptions | clean | pass | same run |
| Top power, workload at TT | none | 468.6 mW, each bank at the 47.22 mW of its own run | same run |
| Top equivalence and RTL match (sign-off, scan held off) | pass | pass | same run |
| Top static IR drop, bumps on a 40.32 um grid a rail | at most 2.5% | 1.79% VDD, 1.50% VSS | same run |
| Summed IR drop at the banks' pins, both levels | at most 3% | 2.23% VDD, 1.93% VSS | same run, `ir_sum` item |
| Port registers from the mean clock arrival | within 37 ps (5% of the period) | 11.8 ps | same run, clocks check |
| Clock slew at the register pins, TT | at most 60 ps | 41.4 ps | same check |
| Top mean clock arrival, SS / TT / FF | 440 ps at SS (latency budget) | **453.4** / 370.1 / 325.9 ps (flow's extraction 422.8 ps at SS) | same check |
| Every register of both levels from the mean, SS / FF | within 37 ps | 17.8 below to 23.0 above / 16.2 below to 14.9 above (means 446.4 and 324.3 ps) | same run, `clock_levels` item |
| SLVT share | at most 35% | bank 4.6%, top 21.9% | same run, `slvt_share` item |
| Flat timing across both levels | closes in every mode | **func setup -37.5 ps at SS, hold -1.2 ps at FF**, the top's own `sm_rsp_ready` paths; out of the banks -17.2 ps; shift setup passes | same run, `flat_timing` item |
| Scan shift through every chain, routed netlists | passes | 37 chains at two levels, 2,368 bits, all pass | same run, `scan_shift` item |
| No control output unknown after reset, from X | passes | passes, both levels, RTL and routed netlists | same run, `unknown_start` item |
| Bank routed netlist equal to RTL | proved | proved in 13 s, RTL to synthesis and synthesis to routed | same run, `equivalence_tlb_bank` item; CI at bc05fe2 |
| Top routed netlist equal to RTL | proved | proved in 32 s, register by register, clock gates read as enables in the second step | same run, `equivalence_tarpon_tlb` item; CI at bc05fe2 |
| Hand-off views checked against the layouts | pass | 38 of 38 | `make views` in a clean clone of a669cd4, whose layouts are those of bc05fe2 byte for byte |
| CI on a clean checkout | about 30 minutes | 2,055 s on 6 cores beside a sign-off run's timing audit (1,209 s on 8 cores alone at fa65908), 15 of 15 steps pass | `.ci/run` with `CI_CORES=6` and an empty HOME in a clean clone of bc05fe2 with an empty build folder |

Bold figures miss. Figures marked estimate rest on the SRAMs' typical-only
timing view (derated 10%) or on the specification's SRAM power figures. Run
records are under `runs/`: `runs.csv` has a row for each run that decided
something, `signoff_levels.rst` the whole runs, `top_clock_gates.rst` and
`top_routed_rounds.rst` the work since release 1.0, `top_late_clusters.rst`
the late clock clusters, the merge's long paths and two trials on them,
`top_gate_copies.rst` the copies of the clock gates that closed the spread,
`top_trunk_heads.rst` the wide clock trunk, the merge queues' two reads and
the last round's hold,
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

- Top setup misses by 46.6 ps at SS (557 endpoints, 6.2 ns in all); TT is
  met. The worst paths start at `sm_rsp_ready`: into the ready toggles
  (-46.6 ps) and the SM output register (-35.9 ps, 289 endpoints, 5.2 ns).
  The reference register of the input budget sees the clock at 487 ps with
  the late derate and the capturing toggle at 420 ps with the early one, and
  the ready tree to about 300 loads and the last two gates take 196 of the
  260 ps. The coalescer's stage 1 into stage 2 (-24.6 ps), the bank
  responses into the merge's choice registers (-19.8 ps) and the SM request
  inputs (-11.1 ps, 221 endpoints) follow. The merge queues' reads at both
  pointers removed the toggle paths of ba4e3dc, and the wide clock trunk
  took 31 ps off the mean clock arrival at SS (`runs/top_trunk_heads.rst`).
- The top's clock arrives at 453.4 ps at SS in sign-off against the latency
  budget of 440 ps; the flow's extraction reads 422.8 ps. Sign-off's
  extraction takes the 0.16 um trunk at the default width's resistance.
- Top hold passes by only 0.011 ps at FF on the SM request inputs, whose
  setup and hold windows are narrow at the two corners. The pending row
  names setup in func at SS alone, so a hold miss fails sign-off and CI.
- Flat timing misses: setup -37.5 ps at SS (the top's own `sm_rsp_ready`
  path) and -17.2 ps out of the banks into the merge's choice registers,
  hold -1.2 ps at FF on `sm_rsp_ready` into the output register, where the
  top alone passes.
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
    make bench-four-banks bench-random-start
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
`make signoff` (2.4 to 4.7 hours), the bank's mutants (25 minutes), `make model`
and `make views`.


## Documents

- *Tarpon-TLB specification*: units, pipeline, floorplan, clocking, budgets.
- *Tarpon-TLB interface*: the ports, registers and race outcomes.
- *Tarpon-TLB design review*: the review findings and what covers each.
- *Tarpon-TLB integration notes*: what the chip must provide.
- *Floorplan, power grid and budgets*: the layout as built.
- The protocol models' note, and the run records under `runs/`.

All of them are under `doc/`.
