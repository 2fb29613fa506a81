top-route-2: the top rebuilt to global route on the current RTL
===============================================================

The top's layout of top-route-1 was built from the RTL of commit ``5534640``. The APB bridge changed
after it (``8a37c8a``), and the scan stage's script changed too, so the top was rebuilt with
``make skagway_pe-groute THREADS=8`` from synthesis on, at commit ``794a4a3``. This leaves a global-route
database that matches the committed RTL and scripts, from which detailed routing starts next. It took
18 minutes from synthesis to the end of global routing.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Setup WNS, slow (ps)
     - Hold WNS, fast (ps)
     - SLVT
   * - placement
     - 54,995
     - +26.7
     - +15.0
     - 0.2%
   * - clock tree
     - 62,343
     - +14.2
     - +14.8
     - 0.5%
   * - global route (overflow 0, 31.3% of the resource used)
     - 62,738
     - +18.9
     - +12.2
     - 0.7%

Setup TNS is 0 at every stage. Detailed routing was not started in this run, since it takes about 100
minutes on 8 threads (top-route-1) and would not have finished.
