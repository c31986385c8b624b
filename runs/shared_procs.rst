Shared flow procedures
======================

The top's scan stitch, clock tree, route and ECO stages repeated parts of the
slice's. Those parts are now procedures in ``flow/common``, called from both
levels and from the late change's slice ECO:

.. list-table::
   :header-rows: 1

   * - File
     - Procedures
   * - ``scan_stitch.tcl``
     - chain shares by clock domain, strips walked north or south, chain
       ports by x, chain stitching (``scan_stitch`` for the slice and
       ``top_scan_stitch`` for the top call them)
   * - ``clock_tree.tcl``
     - ``clock_buffer_cells``, ``repair_hold``, ``print_corner_slacks``
   * - ``route.tcl``
     - ``stop_on_overflow``, ``check_routed_layout``, ``read_corner_spef``,
       ``lock_placement``, ``unlock_placement``, ``signal_nets``,
       ``destroy_wires``

The scan-out port pruning stays separate at each level, since the top's rule
removes a net whatever drives it and the slice's only behind a lone buffer or
tie, so one procedure would remove different cells.

Both levels and the late change were rebuilt from an empty build folder,
first on commit ``a2b2e8f`` as it was (synthesis, ``make slice-finish
synth-top top-finish``, ``make eco``, ``THREADS=4``, eight router threads) and
then with the procedures. Both builds equal the signed-off results file for
file (DEFs compared with any DATE line removed; none has one):

.. list-table::
   :header-rows: 1

   * - File
     - sha256 (first 16), signed off, before and after
   * - ``demap_slice/route/demap_slice.def``
     - ``183118b4830c3403``
   * - ``demap_slice/route/demap_slice.v``
     - ``5c1d67f759ad91e6``
   * - ``demap_slice/route/demap_slice.spef``
     - ``087e000a22f893e2``
   * - ``demap_slice/views/demap_slice.lef``
     - ``39177f374f04d1f9``
   * - ``demap_slice/views/demap_slice_{SS,TT,FF}.lib``
     - ``7ddfe98f019858c9``, ``8193e2c6c577c29e``, ``4c3377044a4fec1e``
   * - ``demap_top/route/demap_top.{def,v,spef}``
     - ``db5449864cab9c8e``, ``d0cd395f77aa412f``, ``d372c8a4b89c493e``
   * - ``demap_top/eco/demap_top.{def,v,spef}``
     - ``fdf73aa7a4c6c489``, ``432b63a27e55bbe8``, ``69f8957834cded37``
   * - ``eco/demap_slice/eco/demap_slice.{def,v}``
     - ``684027de5901dc45``, ``4ed7ca398d783e58``
   * - ``eco/demap_slice/views/demap_slice_{SS,TT,FF}.lib``
     - ``6897737a0d962783``, ``db055b15dea1d927``, ``64ac5da8224d9f83``

The placed and clock tree DEFs and netlists, the three chain lists, the late
change's SPEF and all 124 stage reports matched as well. The slice's place
log gains one line (its chain count by clock, which the top already printed).
GDS files and pictures were rebuilt but not compared, and no sign-off run was
made on this build, since every layout file above is the same.
