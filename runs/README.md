# Runs

One row per run that decided something. Slack in ps at the slow corner
(SS, 5% derates, 30 ps setup uncertainty); "ideal" means before the clock
tree. Records are the `.rst` files named in the last column.

| Run | Commit | Level | Stage reached | WNS | TNS | Hold | Overflow | DRC | Area (um2) | Record |
|---|---|---|---|---|---|---|---|---|---|---|
| trial synthesis, L = 3 to 6 | c3e7ffe | slice | synthesis | see record | | | | | 5,036 to 6,364 | trial_synthesis.rst |
| slice placement, L = 5 | c3e7ffe | slice | detailed placement | +49.9 (ideal) | 0 | +4.0 (ideal) | not routed | not routed | 3,417 cells, die 9,336 | slice_place.rst |
| top placement, first RTL (scratch) | before 295b4d8 | top | detailed placement (chain limit raised) | -10.9 (ideal) | -177 | +13.3 (ideal) | 0 (trial global route) | not routed | die 466.992 x 291.870 | top_place.rst |
| top placement | 295b4d8 | top | detailed placement | -8.0 (ideal) | -8.0 | +13.5 (ideal) | not routed | not routed | 5,279 cells | top_place.rst |
| slice clock tree and route | 5928910 | slice | routed, GDS, whole sign-off | +37.8 (sign-off, SS) | 0 | +6.9 (sign-off, FF) | 0 | 0 router markers | 3,545 cells, die 9,336 | slice_route.rst |
| top clock tree and route | 12927cc | top | routed, GDS; partial sign-off | +26.2 (flow, SS) | 0 | +8.8 (flow, FF) | 0 | 0 router markers | cell area 5,253, die 136,302 | top_route.rst |
| top on the slice's own views, first whole sign-off | e13c1a4 | top | routed, GDS, whole sign-off: FAIL (ir, electrical) | +45.6 (sign-off, SS) | 0 | +5.8 (sign-off, FF) | 0 | 0 router markers | cell area 5,426, die 136,301 | top_route.rst |
| top grid and input buffers | 6c25daa | top | routed, GDS; power, ir, slack, electrical | +53.0 (sign-off, SS) | 0 | +1.0 (sign-off, FF) | 0 | 0 router markers | cell area 5,346 | top_route.rst |
| slice whole sign-off again | 6c25daa | slice | whole sign-off: PASS, figures as on 5928910 | +37.8 (sign-off, SS) | 0 | +6.9 (sign-off, FF) | 0 | 0 | cell area 3,539, die 9,336 | slice_route.rst |
| top hold ECO, whole sign-off | caffa51 | top | ECO, GDS, whole sign-off: PASS | +20.5 (sign-off, SS) | 0 | +7.1 (sign-off, FF) | 0 | 0 router markers | cell area 5,372, die 136,301 | top_route.rst |
| late change, slice ECO and whole sign-off | 44fb385 | slice (changed) | ECO on the routed slice, GDS, views, whole sign-off: PASS | +37.8 (sign-off, SS) | 0 | +6.9 (sign-off, FF) | 0 (incremental) | 0 router markers | cell area 3,539.4, 17 cells added, 8 removed | late_change.rst |
| late change, top on the changed slice, whole sign-off | 7d710b8 | top | GDS merged again, whole sign-off: all but record pass (no row yet) | +20.5 (sign-off, SS) | 0 | +7.1 (sign-off, FF) | 0 | 0 router markers | cell area 5,372, die 136,301 (layout unchanged) | late_change.rst |
| late change, top on the changed slice, run with --record | 379d825 | top | whole sign-off: PASS | +20.5 (sign-off, SS) | 0 | +7.1 (sign-off, FF) | 0 | 0 router markers | as above | late_change.rst |
| make signoff from a clean checkout, both designs | stages c8f6d57, run df1c3cf | slice and top, frozen and changed | layouts rebuilt to GDS, four whole sign-offs: PASS, own checks: PASS | +37.8 slice, +20.5 top (sign-off, SS) | 0 | +6.9 slice, +7.1 top (sign-off, FF) | 0 | 0 | as recorded | make_signoff.rst |
| shared flow procedures, both levels rebuilt | a2b2e8f and cc5ba6a | slice and top, frozen and changed | rebuilt to views and ECO: equal by checksum | as signed off | 0 | as signed off | 0 | 0 | as signed off | shared_procs.rst |
| top hold repair, census and five variants | a2b2e8f scripts, kept in ff4030d | top | clock tree, route, ECO (flow) | +18.9 (flow, SS) | 0 | +8.2 (flow, FF) | 0 | 0 router markers | 36,425 cells, area 5,074.8 | top_hold.rst |
| top after the hold changes, whole sign-off | ff4030d | top | whole sign-off: all but levels and record pass (slice GDS rebuilt, no record yet) | +49.9 (sign-off, SS) | 0 | +8.1 (sign-off, FF) | 0 | 0 | cell area 5,074.8 | top_hold.rst |
| gearbox held to the east strip | 9155ffa (TOP_STRIP_UNITS = u_gearbox) | top | global route: FAIL, overflow 67,067 | -61.9 (ideal, placed) | | | 67,067 | not routed | 39,381 cells | top_hold.rst |
| survivor proofs and idle power of clock-gate mutants | a2b2e8f work tree, committed in aca536f | slice, top | equivalence from reset, port traces, idle power | | | | | | | survivors.rst |
| make signoff with --record, both designs | 0eb1292 | slice and top, frozen and changed | four whole sign-offs: PASS, own checks: PASS, figures recorded | +37.8 slice, +48.7 top (sign-off, SS) | 0 | +6.9 slice, +9.5 top (sign-off, FF); flat +3.2 | 0 | 0 | top cell area 5,080.4 | top_hold.rst |
| release 1.0: make signoff with --release from a clean clone, empty build | 08ca823 | slice and top, frozen and changed | rebuilt to GDS, four whole sign-offs: PASS, own checks: PASS, 77 min 3 s | +37.8 slice, +48.7 top (sign-off, SS) | 0 | +6.9 slice, +9.5 top (sign-off, FF); flat +3.2 | 0 | 0 | top cell area 5,080.4 | release.rst |
| late change under the 1.1 rule (spares stay), on the 1.0 slice and on a scratch copy with ten spares | work tree on 73d6ba9 | slice (changed) | ECO; sign-off frozen item: PASS; spare census | +30.9 (flow, SS) | 0 | +7.0 (flow, FF) | 0 (incremental) | 0 router markers | 17 cells added, 8 removed, DEF equal to the 1.0 rule's | late_change.rst |
| spare cells in both levels (release 1.1 base layers) | work tree on 73d6ba9, not committed | slice and top | routed (slice), hold ECO (top); slack and electrical sign-off checks | +32.6 slice, +14.2 top (flow, SS) | 0 | +6.2 slice, +10.6 top (flow, FF) | 0 | 0 router markers | 332 and 478 spares, 42.0 and 58.8 um2; cell area 3,589.0 and 5,178.7 | spares.rst |
| release 1.1, first attempt: make signoff with --release, empty build | e83e3f4 | slice and top, frozen, late change, metal-only change | four sign-offs PASS; metal-only run killed for memory; flat check stopped on spare outputs | +40.6 slice, +57.6 top (sign-off, SS) | 0 | +6.2 slice, +8.3 top (sign-off, FF) | 0 | 0 | top cell area 5,034.7 | release_1_1.rst |
| release 1.1 candidate: make signoff with --release from a clean clone, empty build, lock beside it | 2096dfb | slice and top, frozen, late change, metal-only change | four sign-offs PASS with the lock; demap_top_metal FAIL (max slew on 9 pins); own checks PASS | +40.6 slice, +57.6 top (sign-off, SS) | 0 | +6.2 slice, +8.3 top (sign-off, FF); flat +2.6 | 0 | 0 | spares 332 and 478 | release_1_1.rst |
| metal-only stage with its electrical check, on the candidate's layout | 0521f97 | top (metal-only change) | stage FAIL on the 9 slew pins, database removed | | | | | | | metal_change.rst |
| regs island in the corridor, clk inputs against the flat reference; slack, electrical and parasitics sign-off checks, flat timing in both timers | 903c813 (working checkout) | top, metal-only change | hold ECO, metal stage; partial sign-off: PASS | +35.6 top (sign-off, SS); flat +38.2 OpenSTA, -2.7 router timer | 0 | +9.9 top (sign-off, FF); flat +6.2 | 0 | 0 | cell area 5,182.7 | top_hold.rst, metal_change.rst |
| release 1.1 second candidate: make signoff with --release from a clean clone, empty build, lock beside it | 903c813 | slice and top, frozen, late change, metal-only change | slice sign-offs PASS; three tops pass all but record (cell area 2.01% over 1.0's row, no metal row); own checks PASS; 169 min 40 s | +40.6 slice, +35.6 top, +35.3 metal (sign-off, SS) | 0 | +6.2 slice, +9.9 top, +9.8 metal (sign-off, FF); flat +6.2 | 0 | 0 | top cell area 5,182.7 | release_1_1.rst |
| figures recorded for the tops and the metal-only change (--record, --only) | 903c813 (working checkout) | top, metal-only change | runs/signoff.csv renewed | | | | | | | release_1_1.rst |
| release 1.1: make signoff with --release from a clean clone, empty build, lock beside it | 4596c88 | slice and top, frozen, late change, metal-only change | five sign-offs PASS with the release bars, lock and record items; own checks PASS; 181 min 33 s | +40.6 slice, +35.6 top, +35.3 metal (sign-off, SS); flat +38.2 | 0 | +6.2 slice, +9.9 top, +9.8 metal (sign-off, FF); flat +6.2 | 0 | 0 | top cell area 5,182.7 | release_1_1.rst |
| three open survivor proofs with a 3,600 s budget | work tree on 4596c88 | slice (slice 28, 98, top 97) | equivalence from reset: no answer (3,233, 3,364, 2,637 s) | | | | | | | survivors.rst |
| idle check with root clock gates shut in idle; clock-gate mutants again | f87bd4e (working checkout's 1.1 layouts; mutants on a work tree) | slice and top | check-power and check-power-fail at both levels: PASS; slice 102, 108, top 101, 106 caught | | | | | | | survivors.rst |
| mended RTL (RESTART at a start, static copies under an AXI reset): layouts and pre-checks | ba10fa4 and bb9e300 (working checkout) | slice and top, frozen, late change, metal-only change | rebuilt to GDS; sign-off slack, size, placement and routing with --record | +30.6 slice, +4.1 top, +4.0 metal (sign-off, SS) | 0 | +6.7 slice, +8.4 top, +8.3 metal (sign-off, FF) | 0 | 0 | top cell area 5,322.6, synthesis 18,255 cells | restart_reset.rst |
| make signoff with --release on the mended RTL, first attempt | a58041f (working checkout) | slice and top, frozen, late change, metal-only change | slices FAIL on record (wire length); tops stopped, since CI showed the design check failing on 14 bench runs | +30.6 slice (sign-off, SS) | 0 | +6.7 slice (sign-off, FF) | 0 | 0 | | restart_reset.rst |
| make signoff with --release on the mended RTL, second run | 860e376 with runs/signoff.csv of 0875a47 (working checkout) | slice and top, frozen, late change, metal-only change | five sign-offs PASS with the release bars, lock and record items; own checks PASS; 290 min 33 s | +30.6 slice, +4.1 top, +4.0 metal (sign-off, SS); flat +17.5 | 0 | +6.7 slice, +8.4 top, +8.3 metal (sign-off, FF); flat +6.7 | 0 | 0 | top cell area 5,322.6 | restart_reset.rst |
