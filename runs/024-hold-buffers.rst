Hold buffers by the path they serve
===================================

The final database of runs/022 holds 3,499 hold buffers, 3,473 HB4xp67 and 26 BUFx2. The resizer's hold
repair in the clock, ECO and patch stages named 3,495 of them ``holdN``, and the ECO stage added four
HB4xp67 named ``reset_holdN`` ahead of the two reset synchronizers. They were counted and classified by
``scripts/hold_buffers.tcl`` on that database with the extracted parasitics that the own checks read
(``build/checks/parasitics/range_partitioner.spef``), at FF in the functional mode with its grade set-up,
on 3 threads::

    make -f flow/checks.mk hold-buffers CHECK_SPEF=<extracted SPEF of the final database> \
        -o build/range_partitioner/final/range_partitioner.odb \
        -o build/range_partitioner/synth/range_partitioner.v -o <extracted SPEF of the final database>

The run took 1 min 45 s, most of it in reading the SPEF.

Method
------

The loads of each buffer are followed through any further buffers (input, wire and repair buffers sit behind
some hold buffers) to the first pins that are not buffer inputs. For each such pin the script finds the
tightest hold path, to the pin where it is an endpoint and through it where it is logic. The buffer is put
into the class of the tightest of these paths:

.. list-table::
   :header-rows: 1

   * - class
     - path
   * - row, page and other input ports
     - starts at an input port, by port name
   * - scan shift
     - ends on the SI pin of a scan flop, split by the clock groups of the launch and capture flops
   * - SRAM inputs
     - ends on a macro pin
   * - register to register
     - every other path

A register's clock group is the clock gate that it sits behind, traced back through the clock buffers, or the
free tree where no gate is found. A buffer counts as west when its centre lies within 20 um of the die's
west edge (the core starts 2.16 um in). The four ``reset_holdN`` buffers have no hold check in the functional
mode, whose constraints set the reset ports false for hold, so they are placed by the port that drives them.

Results
-------

.. list-table::
   :header-rows: 1

   * - class
     - buffers
     - within 20 um of the west edge
   * - row input ports (``s_row_*``)
     - 609
     - 609
   * - page input ports (``s_page_*``)
     - 75
     - 0
   * - ``noc_rd_in``
     - 300
     - 0
   * - ``scan_in``
     - 5
     - 5
   * - ``rst_core_n``, ``rst_noc_n``
     - 4
     - 0
   * - ``m_desc_ready``
     - 1
     - 0
   * - scan shift, different clock gates
     - 22
     - 0
   * - scan shift, a clock gate and the free tree
     - 1
     - 0
   * - scan shift, same clock gate
     - 1,855
     - 561
   * - scan shift, free tree
     - 156
     - 2
   * - SRAM inputs (estimate, typical-only macro view)
     - 1
     - 1
   * - register to register
     - 470
     - 33
   * - total
     - 3,499
     - 1,211

More than half of the buffers (2,034) are on scan shift paths, and 1,855 of those join two registers of one
clock gate. The west band holds 1,211 buffers, 609 for the row inputs and 561 on scan shift paths inside one
clock gate. The figure of 1,146 in the clock stage's comment comes from the trial of runs/016 on the
placement database, before the ECO and patch stages added their buffers.

A buffer can drive a scan input and functional logic together, where a flop's QN feeds both. 110 buffers
reach a scan input but are counted by a tighter functional path. By the load alone the scan hops carry 2,139
buffers (table below).

Scan order
----------

Each scan hop is traced from a scan input back through buffers to the flop that drives it. A hop is called
late when the capture clock arrival (late, at FF) follows the launch clock arrival (early) by more than the
hold requirement as timed, which is the library hold time and the 10 ps uncertainty less the reconvergence
credit, and ranges from -22.9 to 15.2 ps over the hops.

.. list-table::
   :header-rows: 1

   * - hop between
     - hops
     - hops with a buffer
     - hold buffers
     - late hops
     - hold buffers on late hops
   * - different clock gates
     - 63
     - 22
     - 22
     - 63
     - 22
   * - a clock gate and the free tree
     - 2
     - 1
     - 1
     - 1
     - 0
   * - registers of one clock gate
     - 5,553
     - 1,960
     - 1,960
     - 5,553
     - 1,960
   * - registers of the free tree
     - 1,186
     - 156
     - 156
     - 1,184
     - 156

Only 65 of the 6,804 hops cross from one clock group to another, so the chains already follow their clock
gates. Ordering each chain within its clock-gate group can save at most the 22 buffers on the late hops
between groups. The measure marks every hop inside one gate as late as well, and 3,593 of those hops have no
buffer because the flop's own clock-to-output delay covers them, so a late hop does not by itself need a
buffer. No hop carries more than one buffer.

Not checked
-----------

Hold at SS and TT and in the shift mode was not timed by this script. Whether any buffer could be removed was
not checked. The stage that added each buffer is not known from its name, so the split between the clock,
ECO and patch stages is not given. The only SRAM figure rests on the typical-only macro view and is an
estimate.

Self-test
---------

``make -f flow/checks.mk check-selftest`` runs the script on the routed clock tree case, which has no hold
buffer, and expects ``FAIL  no hold buffers``. The self-test passed with this case added. A missing database
stops the script with ``ORD-0007`` and a non-zero exit.
