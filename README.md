# Tarpon-TLB

Tarpon-TLB is the eight-bank coalescing translation unit of a GPU processing
cluster, in SystemVerilog, taken from RTL towards GDS in ASAP7 at 1.35 GHz
(740.74 ps at SS, 0.63 V, 100 C). A warp request of 32 lanes is coalesced into
up to four cluster lookups a cycle, which a spine broadcasts to eight hardened
bank partitions (`tlb_bank`, placed in mirrored pairs R0 and MY). Misses merge
in each bank's pending-walk table and are answered by a shared four-level
page-table walker over AXI4; software programs the page-table bases and starts
invalidations over APB.

![Routed top, four bank pairs along the spine](doc/layout_top.png)

The picture is the routed top (`tarpon_tlb`) with the bank abstract eight
times, flow of commit 19811f7 on the RTL of 782e5cb (checks' start from
e55ccc3). **The design is not signed off.** The bank `tlb_bank` is signed
off: its whole sign-off run gives SIGNOFF PASS with 27 checks passing (run
`bank_signoff_run5`, commit e55ccc3; its layout is unchanged since). The
top's whole sign-off run ends SIGNOFF FAIL (run `top_whole2`, commit
19811f7): 26 checks pass, among them DRC, LVS, routing, gate-level runs,
equivalence and the RTL match, and the static IR drop (1.80% against 2.5%);
it misses setup by 129.0 ps and hold by 14.6 ps, 16 pins break the slew
limit, and the ir check failed only on a pending row that had nothing left
to cover, removed after the run.

## Targets and results

Figures come from the sign-off command (`signoff run`, whole or `--only` as
named) or from the project's own scripts, on the commit given.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Hitting lookups a cycle, 8 banks | at least 3.4 | 3.983 | bench `+test=workload`, signoff `--only lock,design,bench` at a3ad5a4 |
| Hitting lookups a cycle, 4 banks | at least 2.6 | 3.327 | `make bench-four-banks` at f9d618d |
| Hit latency, every bank, warps of four clusters | at most 11 cycles | 10 | bench `+test=latency`, same run |
| Hit latency, recirculated warp (five to eight clusters) | 4 more a pass | 14 | same run |
| Bench runs passing (top) | 12 of 12 | 12 of 12 | same run |
| Coverage, bank | 90% of lines and branches | 99.31% lines, 99.27% branches | `bank_signoff_run5` |
| Coverage, top | 90% of lines and branches | 99.80% lines, 99.38% branches | `top_whole2` |
| Mutants caught, bank | 85% of 30, 70% of 20 in control | 93.3%, 95% | `bank_signoff_run5` |
| Mutants caught, top | 85% of 30, 70% of 20 in control | 90%, 85% | `top_whole2` |
| Gate-level runs, top, synthesized and routed netlists | 24 of 24 | 24 of 24 | top whole sign-off, run `top_whole2` at 19811f7 |
| Bank setup slack, SS, extracted, 5% OCV | at least 0 | +3.6 ps (estimate, SRAM typical view) | bank whole sign-off, run `bank_signoff_run5` at e55ccc3 |
| Bank hold slack, FF | at least 0 | +1.4 ps | same run |
| Bank utilization | 62% | 62.6% | same run |
| Bank static IR drop | at most 0.5% | 0.46% VDD, 0.43% VSS (estimate, SRAM power from the specification) | same run |
| Bank DRC, LVS, routing, gatesim, equivalence, RTL match | clean | clean | same run |
| Bank cells at synthesis | planned 32,000 | 37,494 | same run |
| Top cells at synthesis | planned 35,000 | 77,600 | synthesis at 782e5cb |
| Top routing | no marker, no open or short | passes | top whole sign-off, run `top_whole2` at 19811f7 |
| Top setup slack, SS | at least 0 | -129.0 ps (2,138 endpoints), -32.6 ps at TT | `top_whole2` |
| Top hold slack | at least 0 | -7.2 ps at SS, -14.6 ps at FF | same run |
| Top DRC, LVS, grid, placement, macros, crossings, clocks, sdc, constrained, exceptions | clean | pass | `top_whole2` |
| Top slew limit, SS | 320 ps | 16 pins over, worst 532 ps | same run |
| Top power, workload at TT | none | 465.9 mW, each bank at the 47.46 mW of its own run | same run |
| Top equivalence and RTL match (sign-off, scan held off) | pass | pass, 6 of 6 items each | `top_whole2` |
| Top static IR drop, bumps on a 40.32 um grid a rail | at most 2.5% | 1.80% VDD, 1.52% VSS | `top_whole2` (2.87% and 2.50% in `top_whole` on the sparser M8 and M9 straps) |
| Summed IR drop at the banks' pins, both levels | at most 3% | 2.26% VDD, 1.94% VSS | `make ir-sum` on `bank_signoff_run5` and `top_whole2` |
| Port registers from the mean clock arrival | within 37 ps (5% of the period) | 23.3 ps at SS | `top_whole2` clocks check |
| Flat timing across both levels | closes in every mode | func setup -124.7 ps, hold -8.3 ps at SS; into the banks +6.5 ps; shift setup passes | `make flat-timing` at 19811f7 |
| Scan shift through every chain, routed netlists | passes | 33 chains at the top, 4 in the bank, all pass | `make scan-shift` at 19811f7 |
| No control output unknown after reset, from X | passes | passes, both levels, RTL and routed netlists | `make unknown-start` at 19811f7 |
| Bank routed netlist equal to RTL | proved | proved | `tools/equiv.sh` in CI |
| Top routed netlist equal to RTL | proved | no answer after 1,084 s | `tools/equiv.sh tarpon_tlb` at dc64361 |

Figures marked estimate rest on the SRAMs' typical-only timing view (derated
10%) or on the specification's SRAM power figures. Run records are under
`runs/` (`top_floorplan.rst` for the top's layout).

## RTL freeze

The RTL is frozen at commit 782e5cb (the walker's reserved-field and rlast
rules are its last change; later commits changed the bench, documents and
flow only). A later RTL change needs a reason from a report, a review or a
failing test. The routed outlines are:

| Level | Die | Area | Note |
|---|---|---|---|
| `tlb_bank` | 129.60 x 129.60 um | 16,796 um2 | 62.6% utilization of its 16,241 um2 core |
| `tarpon_tlb` | 332.64 x 697.68 um | 0.2321 mm2 | eight banks, 69.12 um spine, 82.08 and 60.48 um bands |

## What is open

Every miss stands in `signoff/pending` with its figure and cause. In short:

- Top setup misses by 129.0 ps at SS. The SM ports have 260 ps of the
  cycle, and the 5% derates on a 600 ps clock latency take about 60 ps of
  it: sm_rsp_ready must select 585 register inputs, and the coalescer's
  stage 0 and the SM request inputs follow. Small clock gates on the
  response registers, a ring of three response entries that leaves the
  input 37 loads, the ready pin moved within its group, and useful skew in
  the tree did not help (`runs/top_response_gates.rst`,
  `runs/top_response_ring.rst`, `runs/top_grid_hold_pad.rst`). A shorter
  clock latency returns only 5% of what it saves on each side of a port
  path (a bank tree aimed at a 60 ps slew came out 35 ps shorter), so the
  data paths themselves need the larger change: the input's fan-out, the
  request inputs' hold buffers and the coalescer's stage 0.
- Top hold misses by 7.2 ps at SS and 14.6 ps at FF (the spine's walk
  registers into the walker's buffers), after hold padding on the global
  routes, and 16 pins break the slew limit (design repair on the global
  routes overfilled the south band; larger drivers on the routed top did
  not bring them under it).
- The project's own equivalence run on the top (`tools/equiv.sh tarpon_tlb`)
  ends without an answer; the sign-off command's equivalence and RTL checks
  pass on the top.
- Flat timing misses as the top does.
- The whole run `top_whole2` failed its ir check on the stale pending row
  `tarpon_tlb:ir`; with the row removed, `signoff run --only power,ir` on
  the same commit and layout passes both checks (run `top_ir2`). No whole
  top run has been made since the row went.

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
