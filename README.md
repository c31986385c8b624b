# Shumen-PSDM demapper

The probabilistic-shaping frame demapper of a 1.6T coherent DSP, one per
optical carrier. Each clock at 1.096 GHz it takes 128 dual-polarization
symbols from the FEC decoder, locks to the superframe, parses the shaped
amplitudes of each 16-symbol group as prefix-free codewords in one of eight
slices, and sends the payload to the framer as up to 768 bits per clock
(OTUC8 columns). The block is `demap_top` with eight placements of one hardened
SRAM-based slice, `demap_slice`, in ASAP7.

<img src="doc/images/demap_top_route.png" width="450" alt="demap_top after routing">

*`demap_top` after routing: eight slices in two rows facing the corridor,
symbols in on the west edge, columns out on the east, registers, alarms and
scan on the south, M7 alone over the slices. Drawn by `flow/top/picture.tcl`
(width 600) from the routed DEF; the placed slice alone is in
`doc/images/demap_slice_place.png`.*

## Targets and results

`demap_slice` signs off: its whole sign-off run gives SIGNOFF PASS on commit
`8bae05a` (`runs/slice_route.rst`, `runs/signoff.csv`). The top is routed
(commit `12927cc`), but its whole sign-off run has not been made, so the
block as a whole is not signed off. CI (`make ci`) passed on commit
`12927cc`, 10 steps in 20m53s on a clean clone.

| Target (the specification's) | Limit | Measured | Where |
|---|---|---|---|
| Throughput, sustained run | 128 symbols per cycle, no lost word | 128 symbols per cycle, 0 lost words | bench run `workload`, sign-off bench and gatesim |
| Setup and hold, slice | met in every mode, extracted | setup +37.8 ps (SS), hold +6.9 ps (FF), both modes | slice sign-off, `runs/slice_route.rst` |
| Setup and hold, top | met in every mode, extracted | routed: +26.2 ps setup (SS), +8.8 ps hold (FF) by the flow; sign-off's slack check passes (+63 ps, +8.4 ps) | `runs/top_route.rst` |
| Setup and hold, flat | met across both levels, extracted | not yet run (needs the routed top) | `make check-flat` |
| SLVT share | at most 35% of cells | 0% (synthesis uses LVT and RVT) | `make count-cells` |
| Idle power | at most 15% of full load at TT | slice 0.16% (0.025 mW against 16.3 mW of cells); top not yet | `make checks` on commit `04611dd` |
| Slice starting utilization | 54% | 54.07% | `runs/slice_place.rst` |
| Channels between slices | at most 12 um | 8.262 um | `runs/top_place.rst` |
| Static IR drop | 1.0% slice, 2.0% top (3% in all) | slice 0.47%; top not yet | slice sign-off |
| Scan chains | at most 300 flops, within the partition | slice 16 of 231 or 232; top 26 of 250 or 251 and 2 of 185 or 186 | floorplan check, scan flush |
| Slice size | about 22,000 cells | 23,139 at synthesis with L = 5 | `runs/trial_synthesis.rst` |

SRAM figures rest on the kit's typical-only `fakeram_256x64` model and are
estimates.

## State

Done:
- Interface specification (`doc/interface.rst`), plan (`doc/plan.rst`), design
  review table (`doc/design_review.rst`) and integration notes.
- Reference model with the local-rate check and generated replay cases
  (`model/`, `tests/`).
- Full-size RTL of both levels; the longest codeword length is 5, chosen from
  the first synthesis.
- Self-checking testbench of twelve runs (`tb/`), written from the
  specification; all twelve pass on the RTL and on the slice's netlists.
- Constraints by mode for both levels and synthesis of both.
- The slice's layout flow from floorplan to GDS and views, and its whole
  sign-off run (SIGNOFF PASS).
- The top's layout flow from floorplan to GDS.
- The project's own checks: scan flush, four-state reset, idle power, flat
  timing, floorplan and chain lengths, SLVT share; `make signoff`.

Open:
- The top's whole sign-off run (its routing, clocks and constraint checks had
  no verdict yet), then flat timing across both levels and the top's idle
  power and IR drop; `signoff/pending` follows that run.
- RTL freeze, the late change (ECO) and the hand-off views.
- No bench run makes the third alignment match fail in Confirm, which is
  the path where the top drops a speculative start; only the model's tests
  cover it.
- Six mutants survive at the top's mutant check (the bars pass): three only
  keep a clock gate open, one writes an idle slot that the read schedule
  never reads in time, and two (a start-resolution error flag in one slice,
  the packer's partial word at a resync) are not yet reached by a test.

## Using the repository

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's tests and the case check, the sign-off command's function
checks at both levels (lock, design, bench and mutants), the slice's flow
through placement with the floorplan check, equivalence of the placed slice
with the RTL, and the early constraint checks of both levels. Other targets:
`make synth-slice`, `make synth-top`, `make count-cells`, `make slice-layout`,
`make slice-finish`, `make top-layout`, `make sim TEST=NAME`, `make checks`,
`make check-flat`, and `make signoff`, which rebuilds every level to GDS and
runs the sign-off command and the project's own checks (outside CI).

The project needs the machine's tools: the `signoff` sign-off command,
synthesis, place-and-route, simulation and equivalence tools (named with their
versions in `tools/README.rst`), OpenROAD, Verilator, Python 3 with pytest,
and the ASAP7 platform under `$FLOW_HOME`. `build/` holds every result and is
never committed.

| Folder | Contents |
|---|---|
| `rtl/` | RTL: packages, `lib/` wrappers, `slice/`, `top/` |
| `tb/` | testbench and simulation models of the two kit cells it instantiates |
| `model/` | reference model and the codebook package generator |
| `tests/` | model tests and generated replay cases |
| `constraints/` | SDC by level and mode |
| `flow/` | layout scripts, one per stage, and their make rules |
| `tools/` | everything that names a particular tool |
| `signoff/` | sign-off configurations and the locked limits |
| `runs/` | run table and run records |
| `doc/` | specification, plan, review table, integration notes |
