=======================
tex_sampler run table
=======================

Each row is one flow run that decided something. Slack is the worst
setup (WNS) and hold slack at the slow corner for setup and the fast
corner for hold, in ps, as the flow's own reports give them. Area is the
standard-cell area in um2 without macros. A record of each run is in
the file named in the first column.

.. table:: Table 1  Runs

   =========================  ==========  ========  ==========  ========  ========  ======  ======  ========
   Run                        Stage       WNS (ps)  TNS (ps)    Hold      Overflow  DRC     Cells   Area
   =========================  ==========  ========  ==========  ========  ========  ======  ======  ========
   P01 stock synthesis        placement   -264.0    -72,247.9   n/a       n/a       n/a     37,769  5,230.6
   P01 -noabc, delay ABC      placement   -26.1     -204.0      n/a       n/a       n/a     39,599  5,245.3
   P01 -noabc, ABC_AREA       placement   +2.8      0.0         n/a       n/a       n/a     41,967  5,395.9
   P02 chosen settings        placement   +5.4      0.0         n/a       n/a       n/a     42,422  5,399.0
   B01 clock tree and repair  cts         +5.0      0.0         +13.3     n/a       n/a     46,575  n/a
   B02 global route           grt         +5.1      0.0         +12.2     0         n/a     47,374  n/a
   B03 detailed route         drt         n/a       n/a         n/a       n/a       3,446   47,374  n/a
   T01 LVT tree, old netlist  cts         +5.3      0.0         +7.6      n/a       n/a     49,920  n/a
   B04 SLVT tree              cts         +5.1      0.0         +12.3     n/a       n/a     48,243  n/a
   R01 global route           grt         -26.8     -558.8      +8.0      0         n/a     48,819  n/a
   R01 detailed route         drt         n/a       n/a         n/a       n/a       0       48,819  n/a
   R01 finished, extracted    final       +11.9     0.0         +0.3      n/a       0       48,819  6,022.8
   T02 narrower guard, P03    cts         +5.1      0.0         +11.2     n/a       n/a     48,320  n/a
   T02 global route           grt         +4.6      0.0         +12.0     0         n/a     49,048  n/a
   B05 tree, narrower guard   cts         +5.4      0.0         +9.4      n/a       n/a     48,130  n/a
   R02 global route           grt         +5.1      0.0         +12.5     0         n/a     48,755  n/a
   R02 detailed route         drt         n/a       n/a         n/a       n/a       0       48,755  n/a
   R02 trimmed, extracted     final       +3.6      0.0         +1.5      n/a       0       48,755  6,016.2
   R03 global route           grt         -9.9      -98.1       +4.9      0         n/a     48,804  n/a
   R03 detailed route         drt         n/a       n/a         n/a       n/a       0       48,804  n/a
   R03 trimmed, extracted     final       +16.5     0.0         -4.6      n/a       0       48,804  n/a
   R04 global route           grt         -9.9      -98.1       +4.9      0         n/a     48,804  n/a
   R04 detailed route         drt         n/a       n/a         n/a       n/a       0       48,804  n/a
   R04 finished, no repair    final       +16.5     0.0         -4.6      n/a       0       48,804  n/a
   R05 global route           grt         +4.2      0.0         +13.7     0         n/a     49,580  n/a
   R05 detailed route         drt         n/a       n/a         n/a       n/a       0       49,580  n/a
   R05 trimmed, extracted     final       +13.7     0.0         +2.7      n/a       0       49,580  6,120.2
   R06 routed repair          drt         n/a       n/a         n/a       n/a       0       49,717  n/a
   R06 trimmed, extracted     final       +14.0     0.0         +6.9      n/a       0       49,717  6,135.6
   E01 ECO on R06             drt         n/a       n/a         n/a       n/a       0       49,735  n/a
   E01 finished, extracted    final       +17.0     0.0         +7.6      n/a       0       49,735  6,137.1
   E02 ECO on R06             drt         n/a       n/a         n/a       n/a       0       49,735  n/a
   E02 finished, extracted    final       +15.8     0.0         +6.6      n/a       0       49,735  6,137.1
   C01 first detailed route   drt         n/a       n/a         n/a       n/a       0       49,580  n/a
   C02 rebuilt R06, finished  final       +14.0     0.0         +6.9      n/a       0       49,717  6,135.6
   C02 ECO stage              drt         n/a       n/a         n/a       n/a       16,206  49,735  n/a
   R07 clock tree             cts         +4.9      0.0         +0.8      n/a       n/a     48,465  n/a
   R07 global route           grt         +5.3      0.0         +13.1     0         n/a     50,159  n/a
   R07 detailed route         drt         n/a       n/a         n/a       n/a       0       50,159  n/a
   R07 routed repair          drt         n/a       n/a         n/a       n/a       0       50,331  n/a
   R07 trimmed, extracted     final       -9.7      -26.6       +5.0      n/a       0       50,331  n/a
   R07 setup swaps            final       +6.3      0.0         +5.0      n/a       0       50,331  6,195.3
   E03 ECO on R07             drt         n/a       n/a         n/a       n/a       0       50,349  n/a
   E03 finished, extracted    final       +13.8     0.0         +5.6      n/a       0       50,349  6,196.9
   C03 base, make signoff     final       +6.3      0.0         +5.0      n/a       0       50,331  6,195.3
   C03 ECO, make signoff      final       +13.8     0.0         +5.6      n/a       0       50,349  6,196.9
   =========================  ==========  ========  ==========  ========  ========  ======  ======  ========

Placement slack is with ideal clocks. Hold is not judged before the
clock tree. B03's DRC count is the router's own count after its second
iteration; that run was stopped. R01's setup figure at global route
is set at the ring node's copy registers, whose crossing paths are
bounded at one core period, and the finished, extracted design meets
them. R01's DRC count is the router's own; the
whole sign-off run S01 on that database is described in
b04_first_signoff.rst, and R02 with its runs S02 and S03 in
b05_second_signoff.rst. R03 with its run S04, and R04, whose routed
repair stopped in the router, are described in b06_third_signoff.rst, and
R05 with its run S05, and the routed repair R06, in b07_fourth_signoff.rst.
The border-tap ECO's layouts E01 and E02 on R06, with their sign-off runs S08
and S09, are described in b08_eco_signoff.rst. The sign-off runs S10 and S11, which repeat
S07 and S09 with the testbench of commit 8bea86c, the clean rebuilds C01
and C02, and the run S12 on C02's rebuilt base are described in
b09_bench_and_rebuild.rst. The rebuild R07 of the base on the RTL of
commit 2986e38, its trim with setup swaps, the ECO E03 on it and the
sign-off runs S13 and S14 are described in b10_lanes_and_power_up.rst.
The clean run C03 of ``make signoff`` with its sign-off runs S15 and S16 is
described in b11_clean_signoff.rst.
C01 stopped with its machine during the
routed repair. C02's ECO row is the router's count after its first pass,
where the run was left at landing. E01's router reported no
violation, but ten of its nets had no wires.
Area after routing is sign-off's cell area.
