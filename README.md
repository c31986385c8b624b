# Shumen-PSDM demapper

The probabilistic-shaping frame demapper of a 1.6T coherent DSP, one per
optical carrier. Each clock at 1.096 GHz it takes 128 dual-polarization
symbols from the FEC decoder, locks to the superframe, parses the shaped
amplitudes of each 16-symbol group as prefix-free codewords in one of eight
slices, and sends the payload to the framer as up to 768 bits per clock
(OTUC8 columns). The block is `demap_top` with eight placements of one hardened
SRAM-based slice, `demap_slice`, in ASAP7.

<img src="doc/images/demap_top_route.png" width="450" alt="demap_top after routing and the hold ECO">

*`demap_top` after routing and the hold ECO: eight slices in two rows facing
the corridor, symbols in on the west edge, columns out on the east,
registers, alarms and scan on the south, M7 alone over the slices. Drawn by
`flow/top/picture.tcl` (width 600) from the ECO stage's DEF. The routed
slice alone is in `doc/images/demap_slice_route.png` (`flow/common/picture.tcl`,
width 500) and the placed one in `doc/images/demap_slice_place.png`.*

## Targets and results

`demap_slice` signs off: its whole sign-off run gives SIGNOFF PASS on commit
`6c25daa` (figures in `runs/signoff.csv`, record in `runs/slice_route.rst`).
`demap_top` signs off too: its whole sign-off run gives SIGNOFF PASS on
commit `caffa51`, 29 checks passed (figures in `runs/signoff.csv`, record in
`runs/top_route.rst`), so both levels are signed off at the specification's
targets. Neither run left an item open, so there is no `signoff/pending`
list.

The late change (parse errors end at the next superframe start) is built as
an ECO on the signed-off slice (`make eco`, `eco/`, `flow/eco/`). The
changed slice signs off: `signoff run signoff/demap_slice_eco.toml --record`
gives SIGNOFF PASS on commit `44fb385`, 29 checks passed, with 17 cells
added, 8 removed and none moved. The top on the changed slice signs off
too: `signoff run signoff/demap_top_eco.toml --record` gives SIGNOFF PASS on
commit `379d825`, 29 checks passed, with the top's layout unchanged. With
flat timing and the project's own checks passing on the changed design, the
late change is signed off at every level and flat. Record in
`runs/late_change.rst`.

`make signoff` rebuilt every level to GDS in a clean clone, the late change
included, and gave SIGNOFF PASS in all four sign-off runs with every own
check passing (20 items, 0 failed, on commit `df1c3cf`, record in
`runs/make_signoff.rst`). The rebuilt layouts equal the signed-off ones.
Each of the four configurations also gives SIGNOFF PASS with the release
bars (`signoff run --release`, on `bb15713` to `2295aba`, same record).
CI (`make ci`) passed on commit `2295aba`, 13 steps in 22m16s on a clean
clone without HOME, beside two sign-off runs (18m45s on `899eb46`).

| Target (the specification's) | Limit | Measured | Where |
|---|---|---|---|
| Throughput, sustained run | 128 symbols per cycle, no lost word | 128 symbols per cycle, 0 lost words | bench run `workload`, sign-off bench and gate-level simulation at both levels |
| Setup and hold, slice | met in every mode, extracted | setup +37.8 ps (SS), hold +6.9 ps (FF) | slice sign-off on `6c25daa` |
| Setup and hold, top | met in every mode, extracted | setup +20.5 ps (SS, `sym_valid` to a symbol register), hold +7.1 ps (FF), both modes | top sign-off on `caffa51`, `runs/top_route.rst` |
| Setup and hold, flat | met across both levels, extracted | setup +3.0 ps (SS, func, `u_slice_1`'s last chain flop to `scan_out[26]`), hold +6.9 ps (FF, inside a slice); shift passes | `make check-flat` on `caffa51` |
| Setup and hold after the late change | as above, at every level and flat | slice setup +37.8 ps, hold +6.9 ps; top setup +20.5 ps, hold +7.1 ps; flat setup +2.7 ps (the same chain path, now from `u_slice_1`'s `cfg_words_q[0]`), hold +6.9 ps | `demap_slice_eco` sign-off on `44fb385`, `demap_top_eco` sign-off on `379d825`, `make eco-check-flat` on `fd52f5a` |
| Late change keeps the slice's outline, pins and macros | unchanged | pins, pin order, outline, placement and clock tree kept; 17 cells added, 8 removed, none moved | `[frozen]` of `demap_slice_eco` on `44fb385` |
| SLVT share | at most 35% of cells | 0% at synthesis; no SLVT cell in the slice's routed or the top's ECO netlist | `make count-cells` (synthesis), a search of the layout netlists on `caffa51` |
| Idle power | at most 15% of full load at TT | slice 0.16%, top 3.56% (5.97 mW against 167.6 mW of cells), the same after the late change | `make checks` on `caffa51`, `make eco-check-power` on `44fb385` |
| Slice starting utilization | 54% | 54.07% | `runs/slice_place.rst` |
| Channels between slices | at most 12 um | 8.262 um | `runs/top_place.rst` |
| Static IR drop | 1.0% slice, 2.0% top (3% in all) | slice 0.47% VDD, 0.38% VSS; top 1.32% VDD, 1.17% VSS | slice sign-off on `6c25daa`, top on `caffa51` |
| Scan chains | at most 300 flops, within the partition | 156 chains of 185 to 251 flops, 36,483 flops, all flushed through the top's ports | `make checks` (scan flush) on `caffa51` |
| Slice size | about 22,000 cells | 23,139 at synthesis with L = 5 | `runs/trial_synthesis.rst` |
| Whole block at full load | about 400 mW (plan) | 363.2 mW at TT, of which 8 x 40.8 mW in the slices | top sign-off power check on `caffa51` |

SRAM figures rest on the kit's typical-only `fakeram_256x64` model and are
estimates.

## RTL freeze

The RTL is frozen at commit `295b4d8`, the last commit that changed `rtl/`.
After freeze an RTL change needs a reason from a report, a review or a
failing test, named in its commit message.

| Outline | Size |
|---|---|
| `demap_slice` | 91.962 x 101.520 um (9,336 um²) |
| `demap_top` | 466.992 x 291.870 um, die area 136,301 um² |

The slice's ports are budgeted in its SDC from the mean clock arrival at its
registers, in ps. Every pin faces a top register up to about 400 um away
along the corridor, and the derivation is in the plan (section Corridor).

| Slice ports | Mode | Input delay max / min | Output delay max / min |
|---|---|---|---|
| `rst_n`, `sym_*`, `cfg_*`, `rd_*` inputs | func | 330 / 0 | |
| `rd_*`, `sts_*` outputs | func | | 300 / 0 |
| `scan_en`, `scan_in*`, `scan_out*` | func | 330 / 0 | 300 / 0 |
| every port | shift (10 ns clock) | 4000 / 0 | 4000 / 0 |

## State

Done:
- Interface specification (`doc/interface.rst`), plan (`doc/plan.rst`), design
  review table (`doc/design_review.rst`) and integration notes.
- Reference model with the local-rate check and generated replay cases
  (`model/`, `tests/`).
- Full-size RTL of both levels; the longest codeword length is 5, chosen from
  the first synthesis.
- Self-checking testbench of twelve runs (`tb/`), written from the
  specification; all twelve pass on the RTL and in gate-level simulation on
  both levels' netlists, frozen and changed (`make signoff` on `df1c3cf`).
  Coverage is 100% of lines and branches at both levels. The mutation bars
  pass at both levels with 85% of the control mutants caught.
- Constraints by mode for both levels and synthesis of both.
- Both levels' layout flows from floorplan to GDS, with scan stitched by
  location, clock trees, routing and fill; the top is built on the slice's
  own views (LEF, Liberty per corner, netlist, SPEF), and `make handoff`
  collects both levels' views. The top has views of its own for the chip
  (abstract LEF, Liberty per corner, SDC written out by the timer), each
  checked against its layout, as the integration notes describe (section
  Hand-off).
- The slice's whole sign-off run (SIGNOFF PASS) and the top's whole
  sign-off run after its hold ECO (SIGNOFF PASS).
- The project's own checks: scan flush through every chain, four-state
  reset, idle power, flat timing across both levels, floorplan and chain
  lengths, SLVT share. Each fails on its broken inputs as it must
  (`make own-checks-fail` on `2358ba2`, 54 broken inputs, 42 of them
  for the scan flush). `make signoff`
  rebuilds both levels from a clean checkout and runs them with the
  sign-off command.
- RTL freeze.
- The late change as an ECO: the RTL and bench patches in `eco/`, applied to
  a copy of the sources; the changed slice made from the signed-off routed
  database by `flow/eco/slice_eco.tcl` (new fan-in cone, dead registers out
  of their chains, dead logic swept, incremental route); its own sign-off
  configurations `demap_slice_eco` and `demap_top_eco` with the same limits;
  the project's own checks on the changed design (scan flush, four-state
  reset, idle power at both levels, flat timing, all passing on `44fb385`
  and, for flat timing, `fd52f5a`); `make signoff`, `make handoff` and CI
  include it.
- The design review's rows (`doc/design_review.rst`): each row's covering
  test or run passes in the runs above, that is the bench runs (at both
  levels in sign-off), the model's tests (in CI), the IR check in both
  levels' whole runs, the slice's floorplan check, placed timing and clocks
  check, and the scan flush.

Open:
- The late change's cone is built new from the resynthesized netlist, so it
  repeats the exit-error lookup that the layout already has (17 cells added,
  where the old next state took two). Its checks that `RESTART` has
  no effect can fail only on hand-made RTL variants, since no mutant reaches
  a pin without load, and the interface rule that a resync also ends the
  error state cannot be told apart at the ports any more.
- Mutants that survive the bench (the bars pass at both levels, numbers of
  the changed design's draws): slice 102 and 108 and top 101 and 106 only
  keep a clock gate open, and the bench does not count gated clock edges;
  slice 7 (a read port's pending term) is equivalent; slice 28 and 98 and
  top 97 drop a reset term whose stale value is reloaded before a slice is
  active again. `runs/make_signoff.rst` gives the reasons.
- Gaps in the project's own checks: the scan flush recognises the router's
  buffers by name prefix. Two of its messages cannot be reached from a
  broken input, because an earlier step fails first: a block's netlist
  that is missing stops the cell models, and a level given no block chain
  list fails on the port bits that the blocks serve.
- Thin margins: flat setup +3.0 ps (a slice's chain end to a top
  `scan_out` port in functional mode) and the top's +7.1 ps of hold at FF.
- The placer puts the gearbox in the middle of the corridor (x 270 to
  380 um) rather than at its east end.

## Using the repository

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's tests and the case check, the sign-off command's function
checks at both levels (lock, design, bench, mutants and coverage), the same
checks and the model's tests on the late change's patched copy, the slice's
flow through placement with the floorplan check, equivalence of the placed
slice with the RTL, and the early constraint checks of both levels. Other
targets:
`make synth-slice`, `make synth-top`, `make count-cells`, `make slice-layout`,
`make slice-finish`, `make top-layout`, `make top-finish` (clock tree,
route, hold ECO and GDS), `make handoff` (both levels' views for the chip,
the top's own LEF, Liberty and written SDC included, with a checksum list),
`make handoff-fail` (the hand-off and its view and constraint checks on broken
inputs), `make sim TEST=NAME`, `make checks`, `make check-flat`,
`make own-checks-fail` (every own check on its broken inputs), `make eco`
(the late change: patched copy, synthesis, `eco-slice` on the routed slice,
GDS and views of both levels), `make eco-checks` (the own checks on the
changed design), and `make signoff`, which rebuilds every level to GDS, the
late change included, and runs the sign-off command and the project's own
checks on both designs (outside CI, about 85 minutes once the layouts are
built, the frozen and the changed design's runs side by side). A stage reruns only when
the content of its inputs or settings changes.

The project needs the machine's tools: the `signoff` sign-off command,
synthesis, place-and-route, simulation and equivalence tools (named with their
versions in `tools/README.rst`), OpenROAD, Verilator, Python 3 with pytest,
GNU patch, and the ASAP7 platform under `$FLOW_HOME`. `build/` holds every result and is
never committed.

| Folder | Contents |
|---|---|
| `rtl/` | RTL: packages, `lib/` wrappers, `slice/`, `top/` |
| `tb/` | testbench and simulation models of the two kit cells it instantiates |
| `model/` | reference model and the codebook package generator |
| `tests/` | model tests and generated replay cases |
| `constraints/` | SDC by level and mode |
| `flow/` | layout scripts, one per stage, and their make rules; `flow/eco/` the late change's |
| `eco/` | the late change's RTL and bench patches |
| `tools/` | everything that names a particular tool |
| `signoff/` | sign-off configurations and the locked limits |
| `runs/` | run table and run records |
| `doc/` | specification, plan, review table, integration notes |
