Runs
====

Each run that decided something has a record beside this table. Slack is the worst setup slack on
``clk`` at SS unless the column says otherwise, and hold is at FF. Area is the standard-cell area.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um\ :sup:`2`)
   * - 001
     - bfbc4d8
     - placement
     - −3.1
     - −10.0
     - 
     - 0 (estimate)
     - 
     - 66,810
     - 9,469
   * - 002
     - bfbc4d8
     - clock tree, global route
     - −0.2
     - −0.2
     - +5.8
     - 0
     - 
     - 
     - 
   * - 003
     - 524d92b
     - placement (CI, clean clone)
     - +3.8
     - 0
     - 
     - 0 (estimate)
     - 
     - 60,486
     - 9,067

Open items
----------

The mutant check passes its bars with three survivors in run 003:
``rtl/jcu_tables.sv`` (the wait of a shadow-set write for the tail of old-set reads),
``rtl/jcu_sequencer.sv`` (a load condition of the direction registers) and
``rtl/jcu_axi_slave.sv`` (the write data register's load condition).
