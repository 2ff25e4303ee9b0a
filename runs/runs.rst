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
R02   this       cep_part  placement       +1.256   0        \-     \-       \-    464,134       outline kept
      (752 um)
===== ========== ========= =============== ======== ======== ====== ======== ===== ============= ==========================
