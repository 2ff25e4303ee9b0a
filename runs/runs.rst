Runs
====

One row for each run that decided something. Times are at the slow corner with scan, clock gates,
5% OCV and 0.25 ns of setup uncertainty. Hold is at the fast corner where a tree exists.
Records are in this folder, named by run.

===== ========== ========= =============== ======== ======== ====== ======== ===== ============= ==========================
run   commit     level     stage reached   WNS (ns) TNS (ns) hold   overflow DRC   area (um2)    decided
===== ========== ========= =============== ======== ======== ====== ======== ===== ============= ==========================
R01   428c780    both      synthesis       -0.07    0        \-     \-       \-    368,801 part  CEP_PATHS = 3; top 30,287
                                                                                   706,078 top   cells against 13,000
R02   428c780    cep_part  placement       +1.256   0        \-     \-       \-    464,192       core raised to 752 um
      (650 um)                                                                                   tall for 52%
R02   191f637    cep_part  placement       +1.256   0        \-     \-       \-    464,134       outline kept
      (752 um)
R03   c7f9858    cep_top   placement       -1.772   -73.0    \-     \-       \-    \-            first top floorplan; the
      (run A)                                                                                    dispatcher's output
                                                                                                 registers move
R03   33c722f    cep_top   placement       +1.091   0        \-     1,038    \-    888,621       540 um column, 121 um band
      (run H)                                                                                    die 2,610 x 3,228 um
R04   3f82ba3    cep_part  sign-off        +1.642   0        +0.032 0        0     487,566       scan inputs buffered;
      (run 1)                                                                                    lane-0 keep allowed
R04   34b9170    cep_part  sign-off        +1.587   0        +0.010 0        0     488,892       tree 5 to 6 deep, strips
      (run 2)                                                                                    0.5 ns early
R04   8b6863c    cep_part  sign-off        +1.633   0        +0.030 0        0     488,943       SIGNOFF PASS; margins
      (run 3)                                                                                    0.98 / 0.92 measured
R05   925fc55    cep_top   global route    +1.64    0        +0.10  785      \-    \-            template SRAM ties join the
      (run C)                                                                                    band (band overflow 815
                                                                                                 to 10 on Metal3)
R05   b9b79f7    cep_top   GDS             +0.858   0        +0.064 0        \-    942,056       top's own layer
      (run H)                                                                                    adjustments, a full route
                                                                                                 after repair; shift mode
                                                                                                 -4.99 on rst_n
R05   0e1cc01    cep_top   sign-off        +1.242   0        +0.040 0        0     946,226       dispatcher's registers at
      (run K)                                                                                    the gap's east end, Metal3
                                                                                                 at 0.20, scan enable tree;
                                                                                                 SIGNOFF FAIL on structure,
                                                                                                 crossings, gatesim,
                                                                                                 mutants, record
R06   364f9fc    cep_part  sign-off        +1.601   0        +0.056 0        0     489,619       SIGNOFF PASS from a clean
                                                                                                 checkout; margins 0.98 /
                                                                                                 0.92, wire capacitance
                                                                                                 refitted on both levels
R06   f30c3f1    cep_top   sign-off        +1.581   0        +0.052 0        0     947,295       29 passed, record failed
                                                                                                 on moved figures; pclk
                                                                                                 root split, port net
                                                                                                 renamed
R06   64d56ae    both      sign-off        +1.581   0        +0.052 0        0     \-            SIGNOFF PASS at both
      (second                                                                                    levels, one make signoff
      rebuild)                                                                                   from a clean checkout
R07   05ba00b    both      slack and       +1.581   0        +0.052 0        \-    \-            estimate with coupling at
                           electrical                                                            global route, layouts as
                                                                                                 R06: 48.4% and 57.2%
                                                                                                 within 10%; not adopted
R08   bb19dd0    cep_part  GDS, slack      +1.599   0        +0.028 2        \-    \-            long nets at twice the
                                                                                                 spacing: 70.0% of long
                                                                                                 nets within 10% (46.0%)
R08   1470f76    cep_top   GDS, slack      +1.137   0        +0.070 3        \-    \-            the same at the top: rule
                                                                                                 given up by the router,
                                                                                                 30.9%; taken out again
R08   b4ed3ee    cep_top   GDS, slack      +1.312   0        +0.054 0        \-    \-            top without the rule on
                                                                                                 the new views: 53.9%
R09   cb49dda    both      GDS, strict     \-       \-       \-     \-       0     \-            no antenna ratio of 200
      (R06                 antenna deck                                                          on the R06 layouts (worst
      layouts)                                                                                   199.46 and 199.95); no
                                                                                                 flow change
R10   e0c0d50    cep_top   RTL, mutants    \-       \-       \-     \-       \-    \-            tests catch whole draw 30
                                                                                                 and control 104: 27 of 30
                                                                                                 and 19 of 20 caught;
                                                                                                 put_neg proved equal
R11   5dde19c    both      slack and       +1.545   0        +0.071 0        \-    \-            slew limit for repair:
                           electrical                                                            largest GRT optimism 0.667
                                                                                                 ns (part), 0.831 ns (top)
R11   0caf0a7    both      slack, stage    +1.364   0        +0.080 0        \-    \-            margins measured: 1.18 /
                           tables                                                                1.18 / 1.07 ns (7d4214c)
R12   dbe0b4c    cep_part  sign-off        +1.565   0        +0.053 0        0     497,142       SIGNOFF PASS from a clean
                                                                                                 checkout; 70.8% of long
                                                                                                 nets within 10%
R12   dbe0b4c    cep_top   sign-off        +1.499   0        +0.045 0        0     963,987       SIGNOFF PASS; 54.5% of
                                                                                                 long nets within 10%;
                                                                                                 release 1.0
R13   d323bf5    cep_top   ECO, sign-off   +1.411   0        +0.045 \-       \-    966,554       release 1.1 as a functional
      (ECO)                groups                                                                ECO: 245 cells added, none
                                                                                                 moved; bench and die goal
                                                                                                 fail
R14   b678e85    cep_part  sign-off        +1.565   0        +0.053 0        0     497,142       rebuilt with R12's hash;
                                                                                                 SIGNOFF PASS
R14   b678e85    cep_top   sign-off        +1.499   0        +0.045 0        0     963,987       rebuilt with R12's hash;
                                                                                                 SIGNOFF PASS
R14   b678e85    cep_top   ECO, sign-off   +1.411   0        +0.045 0        0     966,554       release 1.1: SIGNOFF PASS
      (ECO)                                                                                      with frozen and goals;
                                                                                                 own checks pass
R15   a82cd90    cep_part  sign-off at     +0.370   0        +0.053 0        0     497,142       133 MHz grade on the 1.0
      (133 MHz)            7.5 ns                                                                partition: SIGNOFF PASS;
                                                                                                 SRAM read the worst class
R15   a82cd90    cep_top   sign-off at     +0.216   0        +0.045 0        0     966,554       133 MHz grade on the 1.1
      (133 MHz)            7.5 ns                                                                top: SIGNOFF PASS; flat
                                                                                                 +0.216 ns; no class fails,
                                                                                                 no timing ECO
R16   df98afc    both      sign-off at     +1.411   0        +0.045 0        0     966,554       first 1.2 release run,
                           both grades                                                           stopped: the 115 MHz top
                                                                                                 read the 133 MHz partition
                                                                                                 run (power record fails)
R17   10f54ca    cep_part  sign-off at     +1.565   0        +0.053 0        0     497,142       release 1.2: SIGNOFF PASS
                           both grades     +0.370                                                at 115 and 133 MHz
R17   10f54ca    cep_top   sign-off at     +1.411   0        +0.045 0        0     966,554       release 1.2: SIGNOFF PASS
      (1.1 top)            both grades     +0.216                                                at both grades; own checks
                                                                                                 pass but net capacitance
R18   741b268    both      sign-off,       +1.565   0        +0.053 0        0     497,142       release run on a new
                           stopped in      +1.411            +0.045                966,554       machine, stopped at the
                           the 133 MHz                                                           session limit: hashes
                           top                                                                   match, PASS for both
                                                                                                 grades of the partition
                                                                                                 and 115 MHz of the top
R19   c82dd8d    cep_part  sign-off at     +1.565   0        +0.053 0        0     497,142       release 1.2, whole run:
                           both grades     +0.370                                                SIGNOFF PASS at 115 and
                                                                                                 133 MHz
R19   c82dd8d    cep_top   sign-off at     +1.411   0        +0.045 0        0     966,554       release 1.2: SIGNOFF PASS
      (1.1 top)            both grades     +0.216                                                at both grades; own checks
                                                                                                 pass but net capacitance;
                                                                                                 stage endpoints pass
R20   c82dd8d    both      bad inputs      \-       \-       \-     \-       \-    \-            every bad input refused on
                           on R19's build                                                        the release build: own
                                                                                                 checks 9 of 9, ECO, patch,
                                                                                                 hand-off, mutants, scan
R21   68e3124    cep_part  sign-off at     +1.622   0        +0.070 0        0     504,285       release 1.3 first run,
      (1.3)                both grades     +0.427                                                spares: SIGNOFF PASS at
                                                                                                 115 and 133 MHz; no class
                                                                                                 fails at either grade
R21   68e3124    cep_top   sign-off at     +1.355   0        +0.085 0        0     981,826       FAIL on record alone (1.0
      (1.3)                both grades     +0.444                                                figures); flat timing
                                                                                                 counted spare outputs
R22   de10d1e    both      sign-off at     +1.622   0        +0.070 0        0     504,285       release 1.3: SIGNOFF PASS
      (1.3)                both grades     +1.355            +0.085                981,826       for both levels at 115 and
                                                                                                 133 MHz; own checks pass
                                                                                                 but net capacitance
R23   10972ea    cep_part  sign-off at     +1.590   0        +0.039 0        0     529,961       release 1.4 layout of the
      (1.4)                both grades     +0.395                                                repaired RTL: SIGNOFF PASS
                                                                                                 at both grades; records;
                                                                                                 utilization 57.2% missed
R23   10972ea    cep_top   record at       +1.572   0        +0.076 0        0     980,596       figures recorded at both
      (1.4)                both grades     +0.580                                                grades for R24
R24   7ec918c    cep_part  sign-off,       +1.590   0        +0.039 0        0     529,961       clean checkout: same
      (1.4)                115 MHz                                                               partition hash, PASS;
                                                                                                 stopped before the top
R25   96557e1    both      make signoff,   +1.572   0        +0.039 0        0     529,961 part  clean checkout: both
      (1.4)                both grades     +0.395                                  980,596 top   hashes as R23, 4 x
                                                                                                 SIGNOFF PASS; own checks
                                                                                                 as R23; hand-off part
                                                                                                 46/63
R26   e53f537    both      bench,          \-       \-       \-     \-       \-    \-            mutants: partition 96.7% /
                           coverage,                                                             95%, top 90% / 95%; top
                           mutants                                                               3, 108 and partition 93
                                                                                                 caught; 27, 91 stay
===== ========== ========= =============== ======== ======== ====== ======== ===== ============= ==========================
