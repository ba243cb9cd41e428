Top placement on views of an unbuilt tile
=========================================

Run P1 placed ``tourmalet_lsu`` on timing views of the tile written from the tile's
placed database (before its clock tree), and stopped in the setup repair after
placement. The repair started at -2,351.7 ps with 8,964 failing endpoints, all of them
tile pins::

   Endpoint: g_col[7].u_tile (rising edge-triggered flip-flop clocked by clk)
                 0.0 1176.0 1176.0   clock clk (rise edge)
                     -2003.3 -862.3   macro clock tree delay
                      -428.4 -1290.7   library setup time
                             -2351.7   slack (VIOLATED)

The view carried a 2 ns clock tree delay, which is the unbuffered clock net of 6,200
flops seen with a propagated clock. Such a view says nothing about the top. The run
was stopped.

The fix was a project script (``flow/write_views.tcl``) that writes each corner's view
in a session of its own, from the tile's SDC without port drivers, and propagates the
clock only from the clock-tree stage on. The views for the top now come from the
tile's clock-tree database, whose clock tree path reads 164 to 242 ps at SS, until the
routed tile replaces them. A second fault showed in the same run: in the flow's own
constraint mode, ``scan_en`` is free and timed as a core-clock input, and it reached
the APB domain's scan flops and clock gates against pclk edges 8 ps away (-968.8 ps).
Sign-off holds ``scan_en`` constant in both modes, so that path exists in the flow
alone, and the flow's mode now leaves it out.
