Runs
====

Each row is a run that decided something. Figures are at the slow corner for
setup and the fast corner for hold, with 5% OCV and the specification's
uncertainties. The record of each run is the file named in its first column.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - Setup WNS
     - TNS
     - Hold WNS
     - Overflow
     - Router markers
     - Cell area um2
   * - ``r001_trial_netlist``
     - detailed placement, ideal clocks
     - +45.5 ps
     - 0
     - -13.5 ps (not repaired)
     - 
     - 
     - 7,501
   * - ``r002_first_routed_layout``
     - routed GDS, timing sign-off
     - +21.8 ps
     - 0
     - +10.1 ps
     - 0
     - 307
     - 8,445
   * - ``r003_first_signoff``
     - routed GDS, whole sign-off
     - +17.5 ps
     - 0
     - +10.9 ps
     - 0
     - 0
     - 8,422
   * - ``r004_credits_and_grid``
     - routed GDS, whole sign-off, recorded
     - +23.3 ps
     - 0
     - +10.7 ps
     - 0
     - 0
     - 8,517
   * - ``r005_replay_slots``
     - routed GDS, whole sign-off, not recorded
     - +32.4 ps
     - 0
     - +9.8 ps
     - 0
     - 0
     - 8,580
   * - ``r006_release_1_0``
     - routed GDS, whole sign-off from a clean checkout, recorded, release
     - +32.4 ps
     - 0
     - +9.8 ps
     - 0
     - 0
     - 8,580
   * - ``r007_release_1_1``
     - ECO of release 1.1 on the release 1.0 layout, routed GDS, whole
       sign-off of both configurations from a clean checkout, recorded
     - +32.2 ps
     - 0
     - +9.8 ps
     - 0
     - 0
     - 8,590
   * - ``r008_release_1_2``
     - new implementation with spares and decaps, routed GDS, whole
       sign-off from a clean checkout, recorded, release
     - +23.4 ps
     - 0
     - +12.1 ps
     - 0
     - 0
     - 8,996
   * - ``r009_release_1_3``
     - metal-only ECO of release 1.3 from 18 spares on the release 1.2
       layout, rebuilt from a clean checkout, whole sign-off of both
       configurations, recorded, release
     - +23.5 ps
     - 0
     - +10.5 ps
     - not reported (incremental route of 50 nets)
     - 0
     - 8,996
   * - ``r010_release_1_4``
     - new implementation at lower power (memory clock gates, flavour by
       slack), routed GDS, whole sign-off from a clean checkout, recorded,
       release; three trial layouts of the swap before it
     - +22.4 ps
     - 0
     - +10.9 ps
     - 0
     - 0
     - 9,096
   * - ``r011_release_1_5``
     - functional revision (``HOLD_INIT``, a packet cut at a drop, R7-14) on
       new base layers, the swap keeping the control units' slack, routed
       GDS, whole sign-off from a clean checkout, recorded, release; one
       trial layout before it
     - +19.5 ps
     - 0
     - +11.3 ps
     - 0
     - 0
     - 9,152
   * - ``r012_release_1_6``
     - corrective revision (RapidIO's CRC-5, a refused packet's cancel, a
       short power-up reset, shift constraints with a shift-hold stage) on
       new base layers, routed GDS, whole sign-off from a clean checkout,
       recorded, release; two trial layouts before it
     - +23.5 ps
     - 0
     - +6.3 ps (shift; +10.9 ps func)
     - 0
     - 0
     - 9,144
   * - ``r013_bench_read_order``
     - release 1.6 with a new bench case (48 packets of four priorities
       held on ``m_axis``), routed GDS, whole sign-off from a clean
       checkout, release
     - +23.5 ps
     - 0
     - +6.3 ps (shift; +10.9 ps func)
     - 0
     - 0
     - 9,144
