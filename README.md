# Shumen-PSDM demapper

The probabilistic-shaping frame demapper of a 1.6T coherent DSP, one per
optical carrier. Each clock at 1.096 GHz it takes 128 dual-polarization
symbols from the FEC decoder, locks to the superframe, parses the shaped
amplitudes of each 16-symbol group as prefix-free codewords in one of eight
slices, and sends the payload to the framer as up to 768 bits per clock
(OTUC8 columns). The block is `demap_top`, a hard block for the chip, with
eight placements of one hardened SRAM-based slice, `demap_slice`, in ASAP7.

<img src="doc/images/demap_top_route.png" width="450" alt="demap_top after routing and the hold ECO">

*`demap_top` after routing and the hold ECO: eight slices in two rows facing
the corridor, symbols in on the west edge, columns out on the east,
registers, alarms and scan on the south. Drawn by `flow/top/picture.tcl` from
the ECO stage's DEF.*

## Release 1.0

Version 1.0 is commit `08ca823`, tagged `v1.0`. On that commit,
`make signoff SIGNOFF_RUN_ARGS=--release` in a clean clone with no `build/`
rebuilt both levels to GDS, the late change included, and gave SIGNOFF PASS
in all four configurations (`demap_slice`, `demap_top`, `demap_slice_eco`,
`demap_top_eco`) with every own check passing: 20 items, 0 failed, in 77 min 3 s. Record:
`runs/release.rst`. CI (`make ci`) passed on `08ca823` in 20 min 9 s (13 steps).

## Targets and results

Figures from `make signoff SIGNOFF_RUN_ARGS=--record` on `0eb1292` (written
to `runs/signoff.csv`) unless a row names another run; the release run on `08ca823` gave the same
figures (`runs/release.rst`). The late change's figures differ from these by
at most 0.3 ps and 0.01 mW; they are in the same file and in the late
change's table in `doc/integration.rst`.

| Target (the specification's) | Limit | Measured | Where |
|---|---|---|---|
| Throughput, sustained run | 128 symbols per cycle, no lost word | 128 symbols per cycle, 0 lost words | sign-off bench, RTL and gate level, both levels |
| Setup and hold, slice | met in every mode, extracted | setup +37.8 ps (SS), hold +6.9 ps (FF) | slice sign-off |
| Setup and hold, top | met in every mode, extracted | setup +48.7 ps (SS, `scan_in[143]` to an AXI register), hold +9.5 ps (FF) | top sign-off, `runs/top_hold.rst` |
| Setup and hold, flat | met across both levels, extracted | setup +2.8 ps (SS), hold +3.2 ps (FF, `scan_in[134]` to a distribution register); shift passes | `make check-flat`, `make eco-check-flat` (+2.5 / +3.3 ps) |
| Late change keeps the slice's outline, pins and macros | unchanged | 17 cells added, 8 removed, none moved; pins, outline, placement and clock tree kept | `[frozen]` of `demap_slice_eco`, `runs/late_change.rst` |
| Outlines | frozen | slice 91.962 x 101.520 um (9,336 um²), top 466.992 x 291.870 um (136,301 um²) | `goals` in both sign-offs |
| SLVT share | at most 35% of cells | 0%: no SLVT cell at synthesis or in the layout netlists | `make count-cells`, own check |
| Idle power | at most 15% of full load at TT | slice 0.16%, top 3.65% (6.09 of 166.9 mW) | own idle power check |
| Whole block at full load | about 400 mW (plan) | 362.5 mW at TT, 8 x 40.8 mW in the slices | top sign-off |
| Static IR drop | 1.0% slice, 2.0% top | slice 0.47% VDD, 0.38% VSS; top 1.31% VDD, 1.20% VSS | both sign-offs |
| Slice starting utilization | 54% | 54.07% | own floorplan check (`make slice-check-floorplan`) |
| Channels between slices | at most 12 um | 8.262 um | top floorplan on `295b4d8`, `runs/top_place.rst` |
| Scan chains | at most 300 flops, within a partition | 156 chains of 185 to 251 flops (36,483 flops), each flushed through the top's ports | own scan flush check |
| Size | slice about 22,000, top about 16,000 cells | slice 23,135, top 17,978 at synthesis | both sign-offs (`synth_cells`) |

SRAM figures rest on the kit's typical-only `fakeram_256x64` model and are
estimates. The RTL is frozen at `295b4d8`; the late change came after it as
an ECO on the signed-off slice (`eco/`, `flow/eco/`).

## Closed and open

Closed: the specification's design at full size, both levels and the late
change signed off with SIGNOFF PASS at every target above; the testbench of
twelve runs from the specification (100% of lines and branches, 93% of
slice and 100% of top mutants, 85% of the control mutants at both levels);
the project's own checks (scan flush, four-state reset, idle power, flat
timing, floorplan and chain lengths, SLVT share), each seen to fail on its
broken inputs (`make own-checks-fail` on `08ca823`, 61 broken inputs); the hand-off views
of both designs (`make handoff`, `doc/integration.rst`); the top's hold
repair at its cause (hold cells 10,084 to 4,113, `runs/top_hold.rst`).

Open, each with its record:
- Flat timing is thin: setup +2.8 ps and hold +3.2 ps at FF on a scan input.
  The flat reference lies about 6 ps before the top's own; repairing the
  ports against it was not tried (`runs/top_hold.rst`).
- Surviving mutants (`runs/survivors.rst`): slice 28, 98 and top 97 have no
  proof (the equivalence runs gave no answer in 900 s), so `make survivors`
  fails and stays out of `make signoff` and CI; slice 7 is not equivalent
  but differs only inside the read port contract, so it has no test; the
  idle check catches the clock-gate survivors slice 102 and 108 but not top
  101 and 106.
- The gearbox sits mid-corridor (x 250 to 400 um): holding it to the east
  strip overflowed global route (67,067), so it stays where placement puts
  it (`runs/top_hold.rst`).
- The late change's cone repeats the exit-error lookup that the layout
  already has (17 cells where two would do), and its checks that `RESTART`
  has no effect can fail only on hand-made RTL variants
  (`runs/late_change.rst`).
- Two of the scan flush's messages cannot be reached from a broken input,
  since an earlier step fails first.

## Build and test

The test command, which CI runs through `.ci/run` (about 20 minutes):

    make ci

It runs the model's tests, the sign-off command's function checks at both
levels and on the late change's copy, the slice's flow through placement
with the floorplan check, equivalence of the placed slice with the RTL, and
the early constraint checks. `make signoff` rebuilds every level to GDS
(about four minutes of layout), the late change included, and runs the
sign-off command on all four configurations and the own checks (about 77
minutes on 15 cores; `SIGNOFF_RUN_ARGS=--release` for the release bars).
`make handoff` collects the views for the chip into `build/handoff`. Other
targets: `make sim TEST=NAME`, `make checks`, `make check-flat`, `make eco`,
`make eco-checks`, `make eco-check-spares`, `make own-checks-fail`, `make
handoff-fail`, `make survivors`, `make check-revision`, and for the metal-only
change `make metal-synth-top`, `make metal-check-revision` and `make
metal-eco`. A stage reruns only when the content of its inputs changes.
`build/` holds every result and is never committed.

The project needs the machine's `signoff` command, which is its sign-off,
the synthesis, place-and-route, simulation, equivalence and timing tools that
`tools/` lists, Python 3 with pytest, GNU patch and the ASAP7 platform under
`$FLOW_HOME`. Everything that names a particular tool, with versions,
is in `tools/` (`tools/README.rst`).

| Folder | Contents |
|---|---|
| `rtl/` | RTL: packages, `lib/` wrappers, `slice/`, `top/` |
| `tb/` | testbench and simulation models of the two kit cells it instantiates |
| `model/`, `tests/` | reference model, its tests and generated replay cases |
| `constraints/` | SDC by level and mode |
| `flow/` | layout scripts by stage and their make rules; `flow/eco/` the late change's, `flow/metal/` the metal-only change's |
| `eco/` | the late change's RTL and bench patches; `eco/metal/` the metal-only change's RTL and specification patches |
| `checks/` | the project's own checks and their broken inputs |
| `signoff/` | sign-off configurations and the locked limits |
| `tools/` | everything that names a particular tool |
| `runs/` | run table (`runs/README.md`) and run records: how the figures were reached |
| `doc/` | interface specification, plan, design review table, integration notes |
