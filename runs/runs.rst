Runs
====

One row per run that decided something. Timing is at SS unless a column says
otherwise; before the clock tree it uses ideal clocks, after it propagated
clocks, always with 5% derates, the macro's 10% typical-view derate and the
specification's uncertainties. WNS and TNS are setup in ``func`` (``mbist``
reads the same); hold is the worst of the three modes.

==================  =======  ===========  ========  =======  ==========  ========  =====  ==========  =======================
run                 commit   stage        WNS (ps)  TNS      hold (ps)   overflow  DRC    area        record
==================  =======  ===========  ========  =======  ==========  ========  =====  ==========  =======================
synth-64            72f295f  synthesis    n/a       n/a      n/a         n/a       n/a    23,384 c.   Stash sizing
synth-96            42d12dd  synthesis    n/a       n/a      n/a         n/a       n/a    30,107 c.   Stash sizing
trial-164x155       42d12dd  placement    +24.8     0        +39.7       n/a       n/a    46.4%       Trial placement
outline-151x152     48ff049  placement    +7.0      0        +47.0       n/a       n/a    52%         Outline at RTL freeze
freeze              8f6b13a  placement    +62.2     0        +21.4       n/a       n/a    51.0%       Outline at RTL freeze
freeze-cts          8f6b13a  clock tree   -4.1      -4.1     +5.0 (FF)   n/a       n/a    n/a         (table note)
freeze-grt          ce4742b  global rte   -41.9     -368     -15.1       0         n/a    n/a         (table note)
freeze-grt-repair   ce4742b  global rte   -73.2     -713     -27.8       0         n/a    n/a         (table note)
freeze-grt-fresh    084732f  global rte   -18.5     -35.5    +2.1        0         n/a    n/a         (table note)
freeze-drt          084732f  det. route   n/a       n/a      n/a         0         72614  n/a         (table note)
review2-place       8cf2a78  placement    +57.5     0        +5.6        n/a       n/a    51.1%       RTL change after freeze
pass1-grt           01b5be1  global rte   -14.3     -96.3    +3.1        0         n/a    n/a         First full pass
pass1-drt           01b5be1  det. route   n/a       n/a      n/a         0         0      n/a         First full pass
pass1-signoff       01b5be1  sign-off     -114.0    -5979    -3.9 (FF)   n/a       0      n/a         First full pass
pass2-grt           5c69464  global rte   -13.8     -159.9   +6.5        0         n/a    51.4%       Second pass
pass2-drt           5c69464  det. route   n/a       n/a      n/a         0         0      n/a         Second pass
pass2-eco           5c69464  ECO (trial)  +0.37     0        -0.4 (FF)   n/a       n/a    n/a         Second pass
pass2-signoff       210d729  sign-off     -26.8     -336.8   -0.4 (FF)   n/a       0      n/a         Second pass
pass3-grt-a         bfd00ee  global rte   -11.1     -76.7    +13.8       0         n/a    n/a         Closure: setup at SS
pass3-drt           a92531a  det. route   n/a       n/a      n/a         0         0      n/a         Closure: setup at SS
pass3-eco           0b96081  ECO          +8.6      0        -1.6 (FF)   n/a       n/a    n/a         Closure: hold at FF
pass3-eval          0b96081  sign-off     +8.6      0        -1.1 (FF)   n/a       0      n/a         Closure: data slew
pass4-repair-40     01302d5  placement    +18.5     0        +3.8        n/a       n/a    n/a         Closure: data slew
pass4-repair        772d952  placement    +38.9     0        +3.9        n/a       n/a    n/a         Closure: data slew
pass4-grt           772d952  global rte   -15.6     -274.3   +11.5       0         n/a    n/a         Closure: setup at SS
pass4-drt           d977b10  det. route   n/a       n/a      n/a         0         0      n/a         Closure: setup at SS
pass4-eco           d977b10  ECO          +8.5      0        -2.8 (FF)   n/a       0      n/a         Closure: hold at FF
pass4-signoff       d977b10  sign-off     +8.3      0        +8.05 (FF)  n/a       0      57%         Closure: setup at SS
rel-noslew          890424f  sign-off     +15.8     0        +0.64 (FF)  n/a       0      51.5%       Release 1.0
rel-1.0             cf04719  sign-off     +14.5     0        +0.13 (FF)  n/a       0      51.5%       Release 1.0
rel-1.0-window      791a2e2  power        n/a       n/a      n/a         n/a       n/a    n/a         Power window
hold-corr-full      2bbcec6  ECO, timing  +14.5     0        +3.96 (FF)  n/a       n/a    n/a         Hold correlation
t1-cts              trial    clock tree   +2.3      0        +5.0        n/a       n/a    n/a         Power recovery
t1-grt              trial    global rte   -9.6      -180.3   +8.7        0         n/a    n/a         Power recovery
t1-drt              trial    det. route   n/a       n/a      n/a         0         0      n/a         Power recovery
t2-cts              trial    clock tree   +0.9      0        +5.3        n/a       n/a    n/a         Power recovery
t4-cts              trial    clock tree   +3.4      0        +5.1        n/a       n/a    n/a         Power recovery
t5-cts              trial    clock tree   +4.0      0        +5.2        n/a       n/a    n/a         Power recovery
t5-grt              trial    global rte   -9.4      -80.6    +6.7        0         n/a    n/a         Power recovery
t5-drt              trial    det. route   n/a       n/a      n/a         0         0      n/a         Power recovery
t5-signoff          trial    sign-off     -18.4     -24.7    +0.95 (FF)  n/a       n/a    n/a         Power recovery
t5-load             trial    power        n/a       n/a      n/a         n/a       n/a    n/a         Power recovery
t6-cts              trial    clock tree   +2.0      0        +5.1        n/a       n/a    n/a         Power recovery
t8-cts              trial    clock tree   +0.6      0        +5.0        n/a       n/a    n/a         Power recovery
t9-cts              5f62d60  clock tree   +1.3      0        +5.0        n/a       n/a    n/a         Power recovery
t9-grt              5f62d60  global rte   -9.5      -36.5    +3.9        0         n/a    n/a         Power recovery
rel-1.1-cand-cts    09f7475  clock tree   +1.3      0        +5.0        n/a       n/a    n/a         Power recovery
rel-1.1-cand-grt    09f7475  global rte   -9.5      -36.5    +3.9        0         n/a    n/a         Power recovery
rel-1.1-cand-drt    09f7475  det. route   n/a       n/a      n/a         0         0      n/a         Power recovery
rel-1.1-cand-eco    09f7475  ECO          stopped   n/a      n/a         n/a       1037   n/a         Power recovery
rel-1.1-trim-eco    5e76fca  ECO          +5.0      0        +5.6        n/a       0      n/a         Power recovery
rel-1.1-trim        5e76fca  sign-off     +5.0      0        +5.90 (FF)  n/a       0      51.5%       Power recovery
rel-1.1-trim-whole  5e76fca  power        n/a       n/a      n/a         n/a       n/a    n/a         Power recovery
rel-1.1-trim-load   5e76fca  power        n/a       n/a      n/a         n/a       n/a    n/a         Power recovery
rel-1.1             1bff6d5  sign-off     +5.0      0        +5.90 (FF)  n/a       0      51.5%       Release 1.1
rel-1.1-whole       1bff6d5  power        n/a       n/a      n/a         n/a       n/a    n/a         Release 1.1
rel-1.1-load        1bff6d5  power        n/a       n/a      n/a         n/a       n/a    n/a         Release 1.1
eqtest-spare        trial    sign-off     n/a       n/a      n/a         n/a       n/a    n/a         Spare fabric
fab-t1-place        8c17e5e  placement    +8.35     0        n/a         n/a       n/a    52.5%       Spare fabric
fab-t1-cts          8c17e5e  clock tree   +1.53     0        +5.03       n/a       n/a    n/a         Spare fabric
fab-t1-grt          8c17e5e  global rte   -18.64    -600.7   -12.64      0         n/a    n/a         Spare fabric
fab-t1-drt          8c17e5e  det. route   n/a       n/a      n/a         0         0      n/a         Spare fabric
fab-t1-signoff      c511388  sign-off     +14.9     0        +5.35 (FF)  n/a       0      52.5%       Spare fabric
rel-1.2-a           c511388  global rte   -23.30    -344.7   +12.71      0         n/a    52.5%       Spare fabric
fab-t2-place        01247b0  placement    +72.99    0        n/a         n/a       n/a    52.4%       Spare fabric
fab-t2-cts          01247b0  clock tree   +1.88     0        +5.14       n/a       n/a    n/a         Spare fabric
fab-t3-cts          1f8fdc9  clock tree   +0.14     0        +5.08       n/a       n/a    n/a         Spare fabric
fab-t4-cts          d8a44a2  clock tree   +0.14     0        +5.08       n/a       n/a    n/a         Spare fabric
fab-t4b-cts         ddc75b1  clock tree   +0.14     0        +5.08       n/a       n/a    n/a         Spare fabric
fab-t5-cts          ddc8141  clock tree   +0.14     0        +5.08       n/a       n/a    n/a         Spare fabric
fab-t6-place        28c3656  placement    +16.31    0        n/a         n/a       n/a    52.4%       Spare fabric
fab-t6-cts          28c3656  clock tree   +3.18     0        +5.58       n/a       n/a    n/a         Spare fabric
fab-t6-grt          07d89b5  global rte   -17.61    -132.1   +3.12       0         n/a    n/a         Spare fabric
fab-t6-drt          07d89b5  det. route   n/a       n/a      n/a         0         25957  n/a         Spare fabric
fab-t6-drt-cont     07d89b5  det. route   n/a       n/a      n/a         0         3678   n/a         Spare fabric
rel-1.2-b           0454b5c  global rte   stopped   n/a      n/a         0         n/a    n/a         Spare fabric
fab-t7-grt          e23f8ae  global rte   n/a       n/a      n/a         24        n/a    n/a         Spare fabric
fab-t8-grt          e23f8ae  global rte   -17.12    -224.4   +14.24      0         n/a    n/a         Spare fabric
fab-t8-drt          e23f8ae  det. route   n/a       n/a      n/a         0         142    n/a         Spare fabric
fab-t9-grt          e23f8ae  global rte   -19.02    -219.7   +0.72       0         n/a    n/a         Spare fabric
fab-t9-drt          e23f8ae  det. route   n/a       n/a      n/a         0         34503  n/a         Spare fabric
fab-t10-grt         trial    global rte   -15.85    -221.6   +11.93      0         n/a    n/a         Spare fabric
fab-t10-drt         trial    det. route   n/a       n/a      n/a         0         37331  n/a         Spare fabric
fab-t11-grt         trial    global rte   stopped   n/a      n/a         n/a       n/a    n/a         Spare fabric
fab-t12-place       trial    placement    +22.59    0        n/a         n/a       n/a    n/a         Spare fabric
fab-t13a-place      trial    placement    failed    n/a      n/a         n/a       n/a    n/a         Spare fabric
fab-t13-place       172f2a9  placement    +43.11    0        n/a         n/a       n/a    n/a         Spare fabric
fab-t13-cts         172f2a9  clock tree   +1.18     0        +5.03       n/a       n/a    n/a         Spare fabric
fab-t13-grt         172f2a9  global rte   -9.48     -72.3    +10.04      0         n/a    n/a         Spare fabric
fab-t13-drt         172f2a9  det. route   n/a       n/a      n/a         0         40     n/a         Spare fabric
fab-t14-grt         trial    global rte   -12.12    -120.9   +14.27      0         n/a    n/a         Spare fabric
fab-t14-drt         trial    det. route   n/a       n/a      n/a         0         0      n/a         Spare fabric
fab-t15-cts         trial    clock tree   +1.20     0        +5.03       n/a       n/a    n/a         Spare fabric
fab-t14-eco         trial    ECO          +15.2     0        -5.9 (sh.)  n/a       n/a    n/a         Spare fabric
fab-t16-cts         894a433  clock tree   +1.20     0        +5.03       n/a       n/a    n/a         Spare fabric
rel-1.2-c-place     75101f3  placement    +54.49    0        +5.46       n/a       n/a    52.3%       Release 1.2
rel-1.2-c-cts       75101f3  clock tree   +2.16     0        +5.17       n/a       n/a    n/a         Release 1.2
rel-1.2-c-grt       75101f3  global rte   -7.39     -31.7    +15.06      0         n/a    n/a         Release 1.2
rel-1.2-c-drt       75101f3  det. route   n/a       n/a      n/a         0         0      n/a         Release 1.2
rel-1.2-c-eco       75101f3  ECO          +16.2     0        -1.0 (sh.)  n/a       0      n/a         Release 1.2
rel-1.2-c           75101f3  sign-off     +16.2     0        +5.05 (FF)  n/a       0      52.3%       Release 1.2
rel-1.2-d-eco       3352183  ECO          +16.2     0        +5.5        n/a       0      n/a         Release 1.2
rel-1.2-d           dbecc89  sign-off     +15.6     0        +5.37 (FF)  n/a       0      52.3%       Release 1.2
rel-1.2-e           6295497  sign-off     +15.6     0        +5.37 (FF)  n/a       0      52.3%       Release 1.2
==================  =======  ===========  ========  =======  ==========  ========  =====  ==========  =======================

Area is the cell count (c.) after synthesis, or utilization after the scan
swap, as the floorplan check measures it. ``n/a`` means the stage does not
give the figure.

Run eqtest-spare is sign-off's ``equiv``, ``constrained`` and ``clocks``
checks on copies of release 1.1's ``final.odb`` with one spare group added
by a script in four wirings (record *Spare fabric*). Run fab-t1 ran the
stages through routing from commit 8c17e5e and the ECO and later from
b7239e1, whose clock-tree stage differs (``make -o build/flow/8_cts.key``
kept the routed database); its later rows give the tree's commit.

In rows fab-t9-drt to fab-t14-drt the DRC column of a detailed route that
was stopped gives the markers after its last pass. Their commit column says
``trial`` for a working copy of 9bc3b23 with the one change that record
*Spare fabric* (section "Trials on the detailed route") describes. Fab-t13
ran from a working copy whose flow differs from 172f2a9's only in the
comment and log line of the pin-channel step, and fab-t14 routed
fab-t13's clock-tree database with the reserve of release 1.1 (72225f6's).
Fab-t15 is dd65d46's clock-tree stage alone on fab-t13's scan stitch, and
fab-t16 the same for 894a433. Fab-t14-eco gives the ECO's func session (setup,
at SS on the flow's extraction) and its shift session's hold; its buffer
session stopped on a hold miss at an output port.

Run rel-1.2-c is the first clean ``make signoff`` of main that routed; its
sign-off failed data slew and the two pending rows that it cleared (record
*Release 1.2*). Its ECO row gives func setup at SS on the flow's extraction
and the shift session's hold before its one hold buffer.
Run rel-1.2-d took rel-1.2-c's stages through the detailed route by their
keys and ran the ECO again with its last slew session (3352183); its
sign-off, from dbecc89's checks and pending list, passed.
Run rel-1.2-e, the release run, is one clean ``make signoff`` of 6295497.
Its synthesis netlist, every stage's database, the ECO's change lists and
the final DEF, netlist, abstract and timing models are byte for byte those of
rel-1.2-d, so its rows from placement to the ECO would repeat rel-1.2-c's
and rel-1.2-d's.

The runs named t1 to t9 start from release 1.0's own ``7_scan_stitch.odb``
and differ from it only in ``flow/cts.tcl`` (and, from t9 on, the stages
after it). A trial's commit column says ``trial`` where its ``flow/cts.tcl``
was a variant that the record *Power recovery* describes and that was not
committed. Their clock-tree figures are on placement parasitics; the
clock-tree stage's timing is repaired at a 5 ps hold margin in ``func``
and ``shift``.

The clock-tree run (freeze-cts) has no record of its own yet. On its
database ``make insertion-delay`` reads 357.6 ps at SS (limit 350 ps; mean
316.8 ps, macro lead 50 to 64 ps at SS and 38 to 40 ps at FF), with
placement parasitics.

Global routing first failed to converge with clock nets on M5 and M6: trial
runs with three congestion iterations ended with 150 to 1,235 gcells of
overflow, mostly horizontal on M6 over the stash and over macro 2, where the
clock leaf nets need more horizontal tracks than M6 has between its supply
straps. With clock nets on M4 to M7 and a 0.10 layer adjustment the global
route of the rebuilt tree (commit ce4742b, ``make signoff``) ends with no
overflow::

    Total          3177289        918535           28.91%             0 /  0 /  0

Setup on global-route parasitics then read -41.9 ps (TNS -368 ps), and the
repair at global route left it at -73.2 ps (TNS -713 ps), hold -27.8 ps.
``flow/route.tcl`` refuses to start detailed routing beyond -20 ps::

    Error: route.tcl, 53 setup slack -73.15004187188806 ps at global route, detailed route not started

The incremental global route after the repair was the cause: it left the
slack 75 ps worse than the repair had reached, on paths that the repair never
touched. Routing the repaired placement again from scratch (freeze-grt-fresh)
gives -18.5 ps (TNS -35.5 ps) and hold +2.1 ps, inside the -20 ps rule, and
detailed routing starts.

Detailed routing of that database (``make signoff`` on 084732f, 8 threads)
ended its first pass after 45 minutes with 72,614 violations::

    [INFO DRT-0199]   Number of violations = 72614.
    [INFO DRT-0267] cpu time = 05:32:42, elapsed time = 00:45:31, memory = 9979.61 (MB), peak = 10959.25 (MB)

The router's own breakdown of that pass, by layer (M2 to M5 shown)::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
    CutSpcTbl            0      0      0      0   2146      0   1624      0
    EOL                  0   1913      0   2036      0   1301      0    238
    Metal Spacing      328   1523      0   5642      0   1623      0   2816
    Rect Only            0      0      0      0      0      0      0   1757
    Short                0   6450    668   5560    174   3727    138   1570
    eolKeepOut           0   8445      0   6351      0   7834      0   1764

That is far more than a first pass on a routable block of this size
usually leaves, and it is spread over M2 to M5 rather than gathered at a
few pins. The global route was allowed 90% of every layer (adjustment
0.10, chosen to clear the clock-net overflow), so it promised the detailed
router tracks that the cell pins and via spacing rules do not leave. The
next run keeps the clock nets on M4 to M7 and gives the global route a
larger reserve on M2 to M4 (0.25 or more) instead, checking the overflow
and the setup slack at global route before detailed routing starts. The
M5 "Rect Only" markers were not traced to their nets; the double-width
clock wires are the first place to look.
