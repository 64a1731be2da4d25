Top placement, density
======================

The first placement of the top (RTL 2a493f6, slices as hard blocks from the
placed slice's views) missed setup by 134 ps. The worst path was the host
input stage's 34-cell path from ``u_host_input.read_sel`` through the
in-flight match to the stall and write-pointer flops. The layout picture
showed the cause: the top's own logic, about 26,500 cells, was spread by the
placer's density target over the whole logic band under the slices, so the
path's cells lay far apart.

We set the placement density to at least 0.5, which keeps the logic of the
band together in its centre between the host and device pins. No setting was
swept; the one change followed from the picture.

.. list-table::
   :header-rows: 1

   * - run
     - density
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - trial route
   * - P3
     - flow default
     - -134
     - not recorded
     - not recorded
     - not run
   * - P4
     - at least 0.5
     - +49.9
     - 0
     - +18.8
     - 1 track short, peak 115% just below the slices' pin edges

The congestion below the slice pin edges comes from the slice pins, which
cluster up to 52 pins in 5 um. It routed without overflow in R2.
