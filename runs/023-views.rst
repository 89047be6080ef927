Hand-off views and their read-back
==================================

``make views`` was run on the final database of runs/022 with ``-o`` on the final database and the synthesized netlist, one OpenROAD session a view at 4 threads, one job at a time. It wrote the GDS, netlist and SPEF copies, the abstract LEF, the SS, TT and FF timing models and the SDC of each mode in 382 s. ``make check-views`` and ``make views-selftest`` followed. Times are in ps.

.. list-table::
   :header-rows: 1

   * - session
     - time (s)
     - result
   * - abstract LEF
     - 11.0
     - 2,323 pins, obstructions on M1 to M9
   * - SS, TT, FF models
     - 74.1, 91.8, 66.1
     - written
   * - func, shift SDC
     - 70.4, 68.1
     - written with the grade derates and the port budgets as numbers against reference registers
   * - ``check-views-lef``
     - 4
     - pass
   * - ``check-views-sdc`` (func, shift)
     - 1 each
     - pass, no warning, every one of 2,321 ports named
   * - ``check-views-model``
     - 67
     - **fail**, 18 of 18 comparisons over 10 ps

The LEF check compares every pin of the abstract with the final database by name, edge and layer, and checks that the abstract obstructs every layer the block uses (the signal layers M2 to M7 and the supply wiring's layers). The SDC check reads each mode's SDC into a fresh OpenSTA session that holds only the view netlist and the kit's SS Liberty. It fails on any message while reading, on a command that reads another file, and on a port that is not named where it counts. An input counts when it is a clock source or has an input delay or a case value, and an output counts when it has an output delay.

Model against the flat block
----------------------------

The SS model sits in a wrapper with the SDC's clocks, uncertainty and 5 fF loads, and the flat block is timed at SS with the grade set-up and the extracted SPEF. Both are read without driving cells, as the model was written. Each time is taken from the worst path against the rising edge at the clock port, less the external delay at its start. The bound is 10 ps, which is the 4% aging derate on the shortest compared path of about 250 ps, so a model without the grade set-up must fail.

.. list-table::
   :header-rows: 1

   * - interface
     - port
     - time
     - flat
     - model
     - difference
   * - rows
     - ``s_row_tdata[0]``
     - setup / hold
     - 74.2 / 219.4
     - 33.4 / 187.3
     - -40.8 / -32.1
   * - rows
     - ``s_row_tvalid``
     - setup / hold
     - 123.5 / 220.3
     - 78.7 / 188.2
     - -44.8 / -32.1
   * - rows
     - ``s_row_tready``
     - clock-to-output
     - 734.2
     - 673.9
     - -60.3
   * - free pages
     - ``s_page_data[0]``
     - setup / hold
     - 9.3 / 175.7
     - -27.5 / 137.5
     - -36.9 / -38.2
   * - free pages
     - ``s_page_ready``
     - clock-to-output
     - 767.6
     - 705.0
     - -62.7
   * - descriptors
     - ``m_desc_ready``
     - setup / hold
     - 267.2 / 236.5
     - 212.0 / 203.1
     - -55.2 / -33.4
   * - descriptors
     - ``m_desc_data[0]``
     - clock-to-output
     - 501.9
     - 460.5
     - -41.4
   * - writes
     - ``m_wr_ready``
     - setup / hold
     - 212.9 / 198.9
     - 164.4 / 159.9
     - -48.5 / -39.0
   * - writes
     - ``m_wr_valid``, ``m_wr_data[0]``
     - clock-to-output
     - 736.5, 493.9
     - 676.9, 453.0
     - -59.6, -40.9
   * - crossing bus
     - ``noc_rd_in[0]``
     - setup / hold
     - 11.3 / 119.0
     - -11.6 / 96.0
     - -22.9 / -23.0
   * - crossing bus
     - ``noc_rd_out[0]``
     - clock-to-output
     - 332.4
     - 305.9
     - -26.5

Every model figure is smaller than the flat one, and the clock-to-output ratio is 1.087 to 1.090, close to the 1.092 late cell derate. ``write_timing_model`` sets the SDC's derating factors aside while it builds the model (OpenSTA, MakeTimingModel, saveSdc), so the SS model carries neither the OCV nor the aging derate nor the SRAMs' typical-only derate. With the derates unset in the flat session (``GRADE_DERATE=0``, the self-test's pass case) the same comparison agrees within 0.9 ps on every row, so the method holds and the gap is the derate alone. The model is optimistic by 23 to 63 ps at every port, and every figure of it rests on the typical-only SRAM views, so it is an estimate.

The model also has one clock-to-output arc per output, the latest. The earliest output change of the flat block is 26 to 241 ps earlier (``s_page_ready`` 462.5 against 703.5), so a hold check at the receiving block on the model is optimistic. This is reported as a note by the check and not compared.

Self-test
---------

``make views-selftest`` passed. The LEF check failed on a pin left out, a pin moved to the west edge, a pin moved to M5 and a missing M5 obstruction, each written from the abstract by ``tests/cases/lef_faults.tcl``, and on a missing file. The SDC check failed on ``s_page_ready`` taken out of the SDC, on a load on an unknown port and on a sourced file (``tests/cases/sdc_faults.tcl``). The model check passed against the flat block without derates and failed on a model whose setup values are 20 ps later (``tests/cases/model_faults.tcl``).

Models with the grade set-up
----------------------------

The model session now writes the model without the derates, as before, and then shifts it with ``scripts/derate_timing_model.tcl`` in the same session. That script times every arc of the written model on the flat block twice, with the SDC's derates and after ``unset_timing_derate``, and adds the difference to the arc's constraint or delay tables: setup and hold at each input, clock-to-output at each output and the clock insertion arcs at the clock pins, rise and fall. Each arc is timed as the model check times it, with ideal input slew and the SDC's 5 fF loads, so the shifted model keeps its load dependence and the transition tables stay as written. An arc that finds no flat path fails the session. Ports without an arc in the written model get none: ``scan_en`` and ``scan_mode``, which the case analysis holds, the eight constant address bits of ``m_wr_addr`` and the supplies. The SS session reads the grade set-up in full, and the TT and FF sessions read it with ``GRADE_AGING=0``. The unshifted models and the shift of every arc stay under ``build/range_partitioner/model_derates``.

``make -o build/range_partitioner/final/range_partitioner.odb -o build/range_partitioner/synth/range_partitioner.v`` was run on the single targets of the SS, TT and FF models, then ``check-views-model``, ``views``, ``check-views`` and ``views-selftest``. The SPEF was extracted again first, because the new worktree's files are newer than the old extraction. Each model session took about 400 s (SS 403.8 s, TT 400.9 s, FF 388.6 s, threads 4), of which about 330 s is the two timing passes. The comments of ``scripts/derate_timing_model.tcl`` were reworded after these sessions, and the later runs were given ``-o`` on it as well, so the models come from the same commands as committed. ``make views`` then rebuilt the abstract and the SDC views only, because ``flow/views.tcl`` had changed, and ``check-views`` and ``views-selftest`` passed in 4 min 7 s together.

.. list-table:: shifts by corner in ps, 6,888 tables of 3,444 arcs each
   :header-rows: 1

   * - arc
     - SS, grade set-up
     - TT, without aging
     - FF, without aging
   * - setup
     - 11.3 to 55.2
     - 5.2 to 27.5
     - 4.0 to 21.9
   * - hold
     - 14.8 to 40.1
     - 7.6 to 20.1
     - 6.4 to 16.2
   * - clock-to-output
     - 24.4 to 66.9
     - 11.2 to 27.7
     - 9.2 to 21.9
   * - clock insertion, latest
     - 18.9 to 33.0
     - 9.2 to 14.1
     - 7.8 to 11.5
   * - clock insertion, earliest
     - -8.9 to -7.5
     - -6.7 to -6.0
     - -5.5 to -5.1

.. list-table:: SS model against the flat block with the grade set-up, ``check-views-model``
   :header-rows: 1

   * - port
     - time
     - flat
     - model
     - difference
   * - ``s_row_tdata[0]``
     - setup / hold
     - 74.2 / 219.4
     - 74.2 / 219.4
     - 0.0 / 0.0
   * - ``s_row_tvalid``
     - setup / hold
     - 123.5 / 220.3
     - 123.5 / 220.3
     - 0.0 / 0.0
   * - ``s_row_tready``
     - clock-to-output
     - 734.2
     - 733.2
     - -1.0
   * - ``s_page_data[0]``
     - setup / hold
     - 9.3 / 175.7
     - 9.3 / 175.7
     - 0.0 / 0.0
   * - ``s_page_ready``
     - clock-to-output
     - 767.6
     - 767.1
     - -0.5
   * - ``m_desc_ready``
     - setup / hold
     - 267.2 / 236.5
     - 267.2 / 236.5
     - 0.0 / 0.0
   * - ``m_desc_data[0]``
     - clock-to-output
     - 501.9
     - 501.4
     - -0.5
   * - ``m_wr_ready``
     - setup / hold
     - 212.9 / 198.9
     - 212.9 / 198.9
     - 0.0 / 0.0
   * - ``m_wr_valid``, ``m_wr_data[0]``
     - clock-to-output
     - 736.5, 493.9
     - 736.0, 493.1
     - -0.5, -0.8
   * - ``noc_rd_in[0]``
     - setup / hold
     - 11.3 / 119.0
     - 11.3 / 119.0
     - 0.0 / 0.0
   * - ``noc_rd_out[0]``
     - clock-to-output
     - 332.4
     - 331.3
     - -1.1

The check passes with every difference within 1.1 ps against the 10 ps bound. The inputs agree exactly, because the model's constraints are single values taken at the slew that the check uses. The outputs keep the small error of the unshifted model's load tables. Every model figure rests on the typical-only SRAM views and is an estimate. The earliest output change of the flat block now lies 51 to 303 ps before the model's only clock-to-output arc (``s_page_ready`` 462.5 against 765.5), so a hold check on the model at the receiving block is optimistic, as the integration notes state.

The self-test now compares the shifted SS model with the flat block under the grade set-up (pass), the unshifted model with the flat block without derates (pass, within 0.9 ps), and the unshifted model and a model with setup values 20 ps later with the flat block under the grade set-up (both fail). It also runs the model session on an unshifted model with an extra hold arc from ``m_desc_ready`` to clk_noc, which no flat path has, and the session must fail on it (``tests/cases/model_faults.tcl``).

Open
----

The TT and FF models were shifted, but not compared with the flat block, and the shift SDC was not compared either. The model carries one clock-to-output arc per output, the latest. The abstract obstructs each used layer in full (``-bloat_occupied_layers``), pins included, so the chip-level router reaches the pins from the die edge only.
