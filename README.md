# Shumen-PSDM demapper

The probabilistic-shaping frame demapper of a 1.6T coherent DSP, one per
optical carrier. Each clock at 1.096 GHz it takes 128 dual-polarization
symbols from the FEC decoder, locks to the superframe, parses the shaped
amplitudes of each 16-symbol group as prefix-free codewords in one of eight
slices, and sends the payload to the framer as up to 768 bits per clock
(OTUC8 columns). The block is `demap_top` with eight placements of one hardened
SRAM-based slice, `demap_slice`, in ASAP7.

<img src="doc/images/demap_slice_place.png" width="300" alt="demap_slice after detailed placement">

*`demap_slice` after detailed placement: four SRAMs along the far edge in
facing pairs, pins on the corridor edge (top of the picture). Drawn by
`flow/common/picture.tcl` from the placed DEF.*

## Targets and results

Figures come from commit `c3e7ffe` (RTL, synthesis and placement) and
`725e254` (testbench), as the runs in `runs/` record. Placement figures are
at the slow corner with ideal clocks and estimated wires, so they are no
sign-off.

| Target (the specification's) | Limit | Measured | Where |
|---|---|---|---|
| Throughput, sustained run | 128 symbols per cycle, no lost word | 128 symbols per cycle, 0 lost words (RTL) | bench run `workload` |
| Setup and hold, slice | met in every mode, extracted | +49.9 ps setup, +4.0 ps hold after placement, SS, ideal clocks | `runs/slice_place.rst` |
| Setup and hold, top and flat | met in every mode, extracted | not yet measured on the current RTL | open |
| Slice starting utilization | 54% | 54.07% | `runs/slice_place.rst` |
| Channels between slices | at most 12 um | 8.26 um in the top floorplan | `flow/top` floorplan |
| SLVT share | at most 35% of cells | 0% (synthesis uses LVT and RVT) | `make count-cells` |
| Scan chains | at most 300 flops, within the partition | slice: 16 chains of 231 or 232 | floorplan check |
| Idle power | at most 15% of full load at TT | not yet measured | open |
| Static IR drop | 3% in all, 1.0% slice and 2.0% top | not yet analyzed | open |
| Slice size | about 22,000 cells | 23,139 at synthesis with L = 5 | `runs/trial_synthesis.rst` |

## State

Done:
- Interface specification (`doc/interface.rst`), plan (`doc/plan.rst`), design
  review table (`doc/design_review.rst`) and integration notes.
- Reference model with the local-rate check and generated replay cases
  (`model/`, `tests/`).
- Full-size RTL of both levels; the longest codeword length is set to 5 from
  the first synthesis.
- Self-checking testbench of twelve runs (`tb/`), written from the
  specification.
- Constraints by mode for both levels, synthesis, and the slice's layout flow
  through detailed placement with its floorplan check.

Open:
- The top's RTL second pass (aligner data delay, local reset retiming, SLVERR
  on a write to `ID`, which the bench's `registers` run fails on now), then
  the top's placement on it.
- Clock trees, routing, GDS, the slice's final views, and a whole sign-off run
  at each level; scan flush, four-state, flat-timing, idle-power and IR
  scripts; RTL freeze.
- The late change (ECO) and the hand-off views.

The design is not signed off. `signoff/pending` will list each miss once a
whole sign-off run has been made.

## Using the repository

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's tests and the case check, the sign-off command's function
checks at both levels (lock, design, bench and mutants), the slice's flow
through placement with the floorplan check, equivalence of the placed slice
with the RTL, and the early constraint checks of both levels. Other targets:
`make synth-slice`, `make synth-top`, `make count-cells`, `make slice-layout`,
`make top-layout`.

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
