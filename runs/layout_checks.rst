Layout checks
=============

The first run of the checks, at 16:00 UTC on 2026-12-23, failed four items of the top, listed
below. The last run, at 17:25 UTC with ``make check-layout`` on the layouts below, passed all 58
items of both levels, and ``make check-layout-demo`` caught all 16 bad inputs.

Layouts
-------

============  ========================================  =================
Level         Layout                                    SHA-256, first 12
============  ========================================  =================
bf_partition  ``build/bf_partition/route/final.odb``    b092f4969625
malatyar_bf   ``build/malatyar_bf/route/final.odb``     c0b0f851a4a6
============  ========================================  =================

Result
------

===========  ===================================  =====  =====  =============================================
Level        Item                                 First  Last   Objects in the first run
===========  ===================================  =====  =====  =============================================
malatyar_bf  ``macros_outside_core``              4      --     ``u_part0`` to ``u_part3``
malatyar_bf  ``unconstrained_endpoints func``     1      0      ``axi_aclk``
malatyar_bf  ``unconstrained_endpoints shift``    14     0      ``s_axi_araddr[1:0]``, ``s_axi_arprot[2:0]``,
                                                                ``s_axi_awaddr[1:0]``, ``s_axi_awprot[2:0]``,
                                                                ``s_axi_wdata[31:28]``
malatyar_bf  ``unconstrained_endpoints capture``  14     0      the same 14 ports
===========  ===================================  =====  =====  =============================================

The partitions stand at the 30 um edge gap, while the top's core snaps inward to the site and
row grid, so each partition reaches 0.24 um, and on the north 1.38 um, past the core. That is
legal for a block, which needs no rows, so the item was dropped; a macro must lie inside the die,
on the grid, fixed and apart from the others. The forwarded clock ``axi_aclk`` is the source of a
generated clock, and the 14 AXI inputs drive nothing, since the register map does not use them
(sign-off's structure check lists them under ``[[allow]]``). Neither kind is a timing endpoint, so
the check now reports them on ``not_endpoints`` lines and counts only the rest. No SDC names an
object that is missing, and every slack of both levels, in every mode at both corners, is
positive. The router's DRC and antenna reports of both levels are empty.

Run times
---------

=========================================  ============  ============
Step                                       Wall time     Peak memory
=========================================  ============  ============
Check session of ``bf_partition``          7 to 10 s     0.69 GB
Check session of ``malatyar_bf``           12 to 20 s    1.0 GB
``make check-layout``, both sessions       18 to 21 s
``make check-layout-demo``, first run      109 to 113 s
``make check-layout-demo``, again          4 s
=========================================  ============  ============

Demonstrations
--------------

Each case gives the judge a copy of the partition's level folder in which one input is bad. Faults
in the database are planted by the check script itself into a copy of ``final.odb``, which a
second session then checks. All 16 cases were caught.

===================  ===============================================  ======================================  ====
Case                 Bad input                                        Line that caught it                     Exit
===================  ===============================================  ======================================  ====
``macro_off_grid``   a memory moved by 1 nm                           ``macros_off_grid 1``                   1
``macro_overlap``    a memory moved onto its neighbour                ``macro_overlaps 1``                    1
``macro_outside``    the state memory moved half past the east edge   ``macros_outside_die 1``                1
``macro_unfixed``    a memory left PLACED                             ``macros_not_fixed 1``                  1
``supply_pin``       one cell's VDD pin taken off its net             ``supply_pins_off_net 1``               1
``supply_grid``      a loose VDD shape on TopMetal2                   ``supply_grid VDD 1``                   1
``unrouted``         the wires of one net removed                     ``nets_unrouted 1``                     1
``open``             one cell moved 4.8 um off its wires              ``nets_open 2``                         1
``sdc_name``         ``test_mode`` misspelt in the functional SDC     ``sdc_not_found func 1``                1
``sdc_delay``        shift mode without the status outputs' delays    ``unconstrained_endpoints shift 9``     1
``sdc_missing``      the capture SDC missing                          ``sdc_not_found capture error``         1
``slack``            setup slack of -0.012 ns in func at slow         ``slack setup/func/slow -0.012``        1
``slack_pending``    the same, with a pending row for it              ``OPEN ... slack setup/func/slow``      0
``figures_missing``  the capture figures of the fast corner missing   ``ERROR ... capture/fast.figures``      2
``drc``              one marker in ``drc.rpt``                        ``router_drc 1``                        1
``antenna``          one net in ``antennas.rpt``                      ``router_antennas 1``                   1
===================  ===============================================  ======================================  ====

Moving a memory by 20 um or more also opens the nets of its pins, which ``nets_open`` reports
beside the macro item (227 and 279 nets). The other cases fail their own item alone.
