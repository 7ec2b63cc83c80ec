012 Global route, hold margins and the ECO
===========================================

The global router's table counts overflow against the tracks left after
the 25 % adjustment. It stops once every gcell edge still has real tracks
to spare (GRT-9010), and does so whether or not ``-allow_congestion`` or a
longer ``-congestion_iterations`` is given. The first runs of the route
stage therefore stopped at "overflow 269", although no edge was short of
real tracks::

  [INFO GRT-9038] Overflow: 269 tracks on 264 gcell edges, 0 edges short of tracks.
  [INFO GRT-9010] 264 gcell edges exceed the adjusted capacity by 269 tracks; all have free tracks.
  M6              523737        200861           38.35%             2 /  0 / 208

The derated overflow sits on M6 over the upper macro row and the south edge
of the north band, between x = 80 and 160 um, which is where the plan put
its tightest margin. Lowering the adjustment on M6 and M7 to 15 % only took
it to 113, so that change was dropped. The stage now reports both counts
per layer and stops only on edges that are short of real tracks. A test
with all layers blocked across the die in one 1 um strip made it stop, as
it should (1,721 edges short).

Hold was repaired three times: behind the tree with 10 ps in hand, on
global routes and in the ECO stage. On global routes the worst end had lost
24 ps (+10.0 to -14.5 ps at FF, core_clk), and with the full 10 ps again
the repair padded 800 ends with 2,100 cells while 25 missed hold at all.
The route stage keeps 5 ps. The ECO stage, on extracted wires, found one end
1.3 ps short, and with 10 ps it put in 1,908 cells for 182 ends. It now
keeps 3 ps.

.. list-table:: Two passes of the flow, hold at FF and setup at SS
   :header-rows: 1

   * - Point
     - Setup (ps)
     - Hold (ps)
     - Derated overflow
     - Router violations
   * - first pass, after the tree and repair
     - 28.7
     - 10.0
     -
     -
   * - global route, before repair
     - 9.6
     - -14.5
     - 328
     -
   * - global route, after repair (10 ps)
     - 15.5
     - 7.6
     - 223
     -
   * - detailed route, extracted
     - 15.8
     - 0.7
     -
     - 0
   * - ECO (10 ps margin), extracted
     - 19.7
     - 13.8
     -
     - 0
   * - last pass, after the tree and repair
     - 31.3
     - 10.0
     -
     -
   * - global route, before repair
     - 36.8
     - -8.4
     -
     -
   * - global route, after repair (5 ps)
     - 24.8
     - 7.9
     - 129
     -
   * - detailed route, extracted
     - 29.2
     - -5.4
     -
     - 0
   * - ECO (3 ps margin), extracted
     - 29.0
     - 8.0
     -
     - 0

In the last pass the ECO found 17 ends under its margin, all of them
ingress registers behind input ports (``u_ingress0.aw_line[10]`` at -3.7
ps), and still put in 1,150 cells. The repair pads far more ends than miss,
and its count per miss was not brought down.

Detailed routing closed with no violation in 21 s once M5 was blocked at
the macro pins (run 011).

The first pass ended with 7,673 HB delay cells. By what they feed, 3,880
sit on data paths into logic (the register block and the ingress ports
take the most), 2,199 on scan inputs and 1,594 on macro inputs. On a scan
input a QN drives the next SI with no logic between, and the two flops
often hang on different leaves, which differ by up to 45 ps at FF.
Stitching the chains in the order of the tree's leaves would need fewer.
Sign-off's slack and electrical groups were run on the last pass. Slack
passed in all 63 items, with 32.0 ps of setup and 8.8 ps of hold, within
3 ps and 1 ps of the ECO's own figures. Electrical failed on port buffers::

  fail port_buffers: 308 ports meet logic with no buffer or pad between:
  core_rst_n, csr_araddr[2], csr_araddr[3], csr_araddr[4], csr_araddr[5] and 303 more

The flow puts no buffer on the ports. That belongs before global
placement and has not been done yet.
