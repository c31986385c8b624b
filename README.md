# Shumen-PSDM demapper

The probabilistic-shaping frame demapper of a 1.6T coherent DSP, one per
optical carrier. Each clock at 1.096 GHz it takes 128 dual-polarization
symbols from the FEC decoder, locks to the superframe, parses the shaped
amplitudes of each 16-symbol group as prefix-free codewords in one of eight
slices, and sends the payload to the framer as up to 768 bits per clock
(OTUC8 columns). The block is `demap_top`, a hard block for the chip, with
eight placements of one hardened SRAM-based slice, `demap_slice`, in ASAP7.

<img src="doc/images/demap_top_route.png" width="450" alt="demap_top after the metal-only change">

*`demap_top` with its spares after the metal-only change: eight slices in two
rows facing the corridor, symbols in on the west edge, columns out on the
east, registers, alarms and scan on the south. Drawn by `flow/top/picture.tcl`
from the metal-only stage's DEF of the sign-off run on `860e376`.*

## Mended after release 1.1

Two faults of release 1.1 are mended in `ba10fa4`. In the frozen slice a
`RESTART` that reached the parse carry in the clock of a superframe start was
lost, so the slice stayed in its error state and sent zeros; the error exit
now also takes the request of that clock. A one-cycle AXI reset let the reset
`WORDS` reach the slices while the datapath was still active, and eight short
superframes were counted that never happened; the core copies of `CODEBOOK`,
`WORDS` and `PARITY` now move only after the copy of `ENABLE` has been low
for two clocks. The parse error and AXI reset bench runs end with sweeps of
both cases, which fail on the RTL of 1.1 and pass on the mended RTL.

Both levels were laid out again from the mended RTL, the late change and the
metal-only change were made again on the new layouts with the same scripts,
and `make signoff SIGNOFF_RUN_ARGS=--release SIGNOFF_JOBS=4`, started on
`860e376` in the working checkout (layout stages built from the same files,
`runs/signoff.csv` as committed in `0875a47`), gave SIGNOFF PASS with the
release bars for all five configurations, the lock and record items passing
in each, and every own check passing: 29 items, 0 failed, in 290 min 33 s.
The hold on the
static copies costs the top 265 multiplexers, and the new top layout has
+4.1 ps of setup slack, on `sym_valid`'s paths into the input
registers through two hold cells. Record: `runs/restart_reset.rst`. No
release has been tagged on it.

## Release 1.1

Release 1.1 adds designed spare cells to both levels, takes `ID[7:0]` from
kept tie pairs, makes the late change again on the slice with its spares, and
makes a first metal-only change of the top (`ALARM_MASK` bit 3 lets
`STATUS.SHORT` raise `alarm_lost_word`, and `ID` reads `0x50534D02`), judged
in a fifth configuration, `demap_top_metal`, which allows no cell added,
removed or moved and keeps the base layers.

Version 1.1 is commit `4596c88`, tagged `v1.1`. On it, `make signoff
SIGNOFF_RUN_ARGS=--release` in a clean clone with an empty `build/` and the
lock beside it rebuilt both levels to GDS with their spares, the late change
and the metal-only change, and gave SIGNOFF PASS for all five configurations
(`demap_slice`, `demap_slice_eco`, `demap_top`, `demap_top_eco`,
`demap_top_metal`) with the release bars, the lock and record items passing in
each, and every own check passing: 29 items, 0 failed, in 181 min 33 s with
other work beside it (the second candidate, `903c813`, took 169 min 40 s for
the same work). `make own-checks-fail` and `make handoff` passed in the same
clone after it, and CI (`make ci`) passed on `4596c88` in 18 min 34 s (15
steps). Record: `runs/release_1_1.rst`, which also keeps both earlier
candidates.

After the tag, the idle check gained a test that every root clock gate stays
shut in idle (`f87bd4e`). Run at `6262c4a` on the release run's layouts, it
passed for all five designs' levels (1 of 1 gates in each slice level, 9 of
9 in each top) and catches the four clock-gate mutants; its own broken copy
fails it at both levels, and CI passed on `6262c4a` in 16 min 47 s. It ran
inside a whole `make signoff` first in the run on `860e376`.

Version 1.0 is commit `08ca823`, tagged `v1.0`, and stays buildable from its
tag (record `runs/release.rst`). Its release run took 77 min 3 s, and the
same command from a clean checkout of `73d6ba9` with the lock beside it took
93 min 6 s, so that run time lies between about 77 and 93 minutes.

## Targets and results

Figures from the sign-off run on `860e376` (`build/signoff/*/report.json` and
the own checks' logs) unless a row names another run. The late change's
figures differ from the frozen design's by at most 0.1 ps and 0.02 mW, and
the metal-only change's top reads +4.0 / +8.3 ps and 361.6 mW. Release 1.1's figures are in
`runs/release_1_1.rst`.

| Target (the specification's) | Limit | Measured | Where |
|---|---|---|---|
| Throughput, sustained run | 128 symbols per cycle, no lost word | 128 symbols per cycle, 0 lost words | sign-off bench, RTL and gate level, both levels |
| Setup and hold, slice | met in every mode, extracted | setup +30.6 ps (SS), hold +6.7 ps (FF) | slice sign-off |
| Setup and hold, top | met in every mode, extracted | setup +4.1 ps (SS), hold +8.4 ps (FF) | top sign-off (metal-only change +4.0 / +8.3 ps) |
| Setup and hold, flat | met across both levels, extracted | setup +17.5 ps (SS), hold +6.7 ps (FF); shift passes | `make check-flat` in OpenSTA (late change +17.4 / +6.7 ps, metal-only change +17.4 / +6.7 ps) |
| Late change keeps the slice's outline, pins and macros | unchanged | 17 cells added, 8 removed, none moved; every spare kept | `[frozen]` of `demap_slice_eco`, spare census, `runs/late_change.rst` |
| Metal-only change keeps the top's base layers | no cell added, removed or moved | 1,672,331 instances before and after, every one as before (metal stage's census); 9 spares wired, 22 nets rerouted; every limit met | `[frozen]` and `electrical` of `demap_top_metal`, `runs/metal_change.rst` |
| Spare cells | about 1 to 2% of cell area | slice 332 cells, 42.0 um2 (1.2%); top 478 cells, 58.8 um2 (1.1%) | `runs/spares.rst`, `doc/integration.rst` |
| Outlines and pins | as in 1.0 | slice 91.962 x 101.520 um, top 466.992 x 291.870 um; every pin at its 1.0 place | `goals` in every sign-off, pin tables |
| SLVT share | at most 35% of cells | 0%: no SLVT cell at synthesis or in the layout netlists | `make count-cells` |
| Idle power | at most 15% of full load at TT | slice 0.16%, top 3.70%; every root clock gate shut in idle (1 of 1, 9 of 9) | own idle power check |
| Whole block at full load | about 400 mW (plan) | 361.6 mW at TT, 8 x 40.6 mW in the slices | top sign-off |
| Static IR drop | 1.0% slice, 2.0% top | slice 0.42%, top 1.54% | both sign-offs |
| Slice starting utilization | 54% | 53.87% without spares | `make slice-check-floorplan` |
| Plain channels between slices | at most 12 um wide | 8.262 um, all three | top floorplan (`floorplan.txt` of its floorplan stage) |
| Scan chains | at most 300 flops, within a partition | 156 chains of 186 to 271 flops, each flushed through the top's ports; slice chains 231 to 251 flops (229 to 251 after the late change) | own scan flush check, `make slice-check-floorplan` |
| Size | slice about 22,000, top about 16,000 cells | slice 23,002, top 18,255 at synthesis | both sign-offs (`synth_cells`) |

SRAM figures rest on the kit's typical-only `fakeram_256x64` model and are
estimates. The late change and the metal-only change are patches on a copy
of the sources (`eco/`, `eco/metal/`) made on the signed-off layouts
(`flow/eco/`, `flow/metal/`).

## Closed and open

Closed: the two faults found after release 1.1 (a `RESTART` lost at a
superframe start, short superframes counted after a one-cycle AXI reset),
mended, tested and signed off again in all five configurations; release 1.1,
the specification's design at full size with its spares, signed off with the
release bars in all five configurations from one clean run; the metal-only
change meeting every limit from spares alone; the testbench of twelve runs
from the specification (with the metal-only change's checks in four of them
on its copy); the project's own checks (scan
flush, four-state reset, idle power with the root gates shut in idle, flat timing, floorplan and chain
lengths, SLVT share, ID ties, spare census), each seen to fail on its broken
inputs; the hand-off views of all three designs (`make handoff`,
`doc/integration.rst`); the design review rows S1 to S6 of the spares and the
metal-only change (`doc/design_review.rst`).

Open, each with its record:
- Flat timing now runs in OpenSTA. The router's own timer read the same flat inputs
  at setup -2.7 ps on the aligner's full-adder chain (OpenSTA and sign-off:
  +48.9 ps on that path), a full-adder delay above the Liberty table; not
  explained (`tools/README.rst`).
- The top's worst setup is +4.1 ps since the layout on the mended RTL
  (+35.6 ps in release 1.1), on `sym_valid`'s paths into the input registers,
  which carry two hold cells each; no ECO for setup was tried
  (`runs/restart_reset.rst`).
- The `RESTART` sweep accepts either start for a request within 16 clocks of
  a start, as the specification allows, so a design that always acted at the
  later start would pass it; only the offsets A-24 and A+24 fix the start.
- Surviving mutants (`runs/survivors.rst`): slice 28, 98 and top 97 have no
  proof, so `make survivors` fails and stays out of `make signoff` and CI;
  a 3,600 s budget gave no answer either; slice 7 differs only inside the read
  port contract. The clock-gate survivors (slice 102, 108, top 101, 106) are
  caught by the idle check's test that every root gate stays shut in idle
  (`f87bd4e`), not by the bench. Top 95 (`pack_keep` held at 1 in the packer's
  `word_index` logic of `u_slice_6`) changes, by an argument from the RTL,
  only a disabled SRAM's address; it has no proof and no test.
- The `core` island lies 270 um from the aligner's counters at the west end,
  and the `regs` island 120 to 142 um from the AXI slave's port registers and
  the alarm flops in the south strip, beyond one gate's reach derived in the
  plan (`runs/spares.rst`).
- The gearbox sits mid-corridor, the late change's cone repeats the
  exit-error lookup, and two of the scan flush's messages cannot be reached
  from a broken input, as in 1.0.

## Build and test

The test command, which CI runs through `.ci/run` (about 20 minutes):

    make ci

It runs the model's tests, the sign-off command's function checks at both
levels and on the late change's copy, the design and bench checks on the
metal-only change's copy, the slice's flow through placement with the
floorplan check, equivalence of the placed slice with the RTL, and the early
constraint checks. `make signoff` rebuilds every level to GDS (about seven
minutes of layout), the late change and the metal-only change included, and
runs the sign-off command on all five configurations and the own checks, with
at most two top runs at a time since each takes up to 15 GB (170 to 182 minutes in the release runs of 1.1 and 291 minutes on `860e376`, with CI beside it and a bench that now takes 43 s, since the metal-only change runs after the other tops on 15
cores; `SIGNOFF_RUN_ARGS=--release` for the release bars).
`make handoff` collects the views for the chip into `build/handoff`. Other
targets: `make sim TEST=NAME`, `make checks`, `make check-flat`, `make eco`,
`make eco-checks`, `make eco-check-spares`, `make own-checks-fail`, `make
handoff-fail`, `make survivors`, `make check-revision`, and for the metal-only
change `make metal`, `make metal-checks`, `make metal-check-flat` and `make
metal-check-revision`. A stage reruns only when the content of its inputs changes.
`build/` holds every result and is never committed.

The project needs the machine's `signoff` command, which is its sign-off,
the synthesis, place-and-route, simulation, equivalence and timing tools that
`tools/` lists, Python 3 with pytest, GNU patch and the ASAP7 platform under
`$FLOW_HOME`. Everything that names a particular tool, with versions,
is in `tools/` (`tools/README.rst`).

| Folder | Contents |
|---|---|
| `rtl/` | RTL: packages, `lib/` wrappers, `slice/`, `top/` |
| `tb/` | testbench and simulation models of the four kit cells the RTL instantiates (clock gate, SRAM, tie cells) |
| `model/`, `tests/` | reference model, its tests and generated replay cases |
| `constraints/` | SDC by level and mode |
| `flow/` | layout scripts by stage and their make rules; `flow/eco/` the late change's, `flow/metal/` the metal-only change's |
| `eco/` | the late change's RTL and bench patches; `eco/metal/` the metal-only change's RTL and specification patches |
| `checks/` | the project's own checks and their broken inputs |
| `signoff/` | sign-off configurations and the locked limits |
| `tools/` | everything that names a particular tool |
| `runs/` | run table (`runs/README.md`) and run records: how the figures were reached |
| `doc/` | interface specification, plan, design review table, integration notes |
