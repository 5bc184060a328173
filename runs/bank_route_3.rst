Bank route 3: port buffers after the last repair
================================================

The bank was rebuilt from synthesis to GDS after its whole sign-off in run
``bank_route_2`` failed the port-buffer item. The only change to the bank
is at the end of the tree stage (commit 4ba7405, with the stage keys of
commit 0a60d03). RTL, constraints, floorplan and placement settings are
those of run ``bank_route_2``, and synthesis again gave 29,451 cells with
8,103 registers. Setup is timed in ``func`` at SS with the aging derate,
hold at FF.

Cause and fix
-------------

The placement step gives every input port a buffer, but the repairs after
the tree resize and remove buffers, and in run ``bank_route_2`` they left
seven inputs meeting logic straight from the pin:

::

    fail port_buffers: 7 ports meet logic with no buffer or pad between: inject_bit_a[4],
    inject_bit_a[5], inject_bit_a[6], inject_bit_a[7], inject_bit_b[4] and 2 more

The tree stage's repair hook (``cts_repair.tcl``) now ends with
``flow/common/port_buffers.tcl``. It puts a BUFx2 between every switching
input and its logic unless the only load is already a buffer or an
inverter, and marks the new buffer dont_touch so that the route stage's
repairs keep it. Clock and constant inputs are left out.

Results
-------

The stage logs and reports of this run were written over by later builds.
Only the tail of the run's log is kept, from the end of the detailed route
to the GDS:

::

    [INFO DRT-0199]   Number of violations = 0.
    route: 103 s
    ...
    Design area 36902 um^2 60% utilization.

The same database was built twice more: by the bank stages that the top's
run ``top_route_3`` called at commit ab9d1c1, and as the starting point of
the trial of the bank's tree in a separate work tree (run
``bank_route_4``). The flow's log lists the same checksum for each stage's
database in all three builds, for example ``99f4e91662382f2f3d40`` after
detailed route and ``92af729e6c8e1f69d576`` after fill. The clock figures
below come from that trial's measurement of this database, with its
extracted parasitics and without derates, over the same 8,126 register and
macro clock pins that the own timing check counts.

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - detailed route
     - 0 violations, stage 103 s
   * - final, cells (no taps, fill or macros)
     - 58,061, with 989 clock buffers and 555 clock gates (ICGx2)
   * - final, design area
     - 36,902 um2, 60% utilization
   * - clock arrival, SS
     - registers 321.5 to 378.4 ps, macros 312.7 to 345.9 ps, median 339.3 ps
   * - clock arrival, FF
     - 191.2 to 218.1 ps, median 199.3 ps
   * - clock slew, worst pin
     - 55.9 ps at SS (``clockgate$_285/CLK``), 47.7 ps at FF
   * - whole flow
     - 6 minutes 9 seconds

The table of runs gives this run +24.0 ps setup, +11.4 ps hold and a
global-route overflow of 0. No report or log that holds these three figures
is kept, from this run or from its identical rebuilds, so they have no
source. The tree stage's slack after its repairs is not kept either.

.. list-table::
   :header-rows: 1

   * - figure
     - ``bank_route_2``
     - ``bank_route_3``
   * - inputs meeting logic with no buffer
     - 7, by the sign-off command
     - not judged
   * - router violations
     - 0
     - 0
   * - cells (no taps, fill or macros)
     - 58,198
     - 58,061
   * - register clock arrival, SS
     - 334 to 377 ps
     - 321.5 to 378.4 ps
   * - final setup, extracted
     - +45.4 ps
     - +24.0 ps, no report kept

The bank's views (LEF and Liberty at each corner) were written from this
database, and the top was placed and routed on them in runs ``top_route_3``
and ``top_route_4``.

Not checked
-----------

* The sign-off command did not run on this bank, so the port-buffer item
  stands open in ``signoff/pending``. The lines that the new hook printed in
  this run are not kept. In run ``bank_route_4``, on the same placement, it
  buffered seven: ``inject_bit_a[4]`` to ``[7]`` and ``inject_bit_b[4]``,
  ``[5]`` and ``[7]``.
* The own checks (``make signoff-timing``, ``make signoff-layout``) did not
  run on this bank.
