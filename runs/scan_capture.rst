SRAMs in scan shift and capture
===============================

The scan shift simulation (``scripts/scan_shift/run.py`` at cfb8129) now
counts SRAM accesses, an access being a rising edge of a macro's clock with
its chip enable high. It ran on the final netlists of ad88e36 (top) and
7a07551 (partition), read from the main build folder.

Cause
-----

The design review left open what holds the SRAMs off in a scan test. Reading
the bank showed that its chip enable is forced low by ``rst`` and by
``test_scan_enable``, is high on every macro while the BIST engine's
``active`` flop is set, and only then is held low by the partition's
``test_mode``, which the top drives from ``granted`` in capture. A pattern
that loads ``granted`` with 1 therefore does not keep the SRAMs off if it
also loads a partition's ``active`` with 1.

Run
---

The bench finds the ``granted`` flop (``sram_hold_reg``), the
``partition_reset`` flop and each partition's ``bist_active_reg`` in the
chains from their traces during the random shift, shifts in a pattern that
loads them, and gives one capture edge with ``test_scan_enable`` low and
``test_mode`` high. The top's lines::

    TARGET 0 chain 38 position 679 inverted 1
    TARGET 1 chain 39 position 198 inverted 0
    TARGET 2 chain 2 position 364 inverted 0
    CAPTURE granted targets 1 test_mode 1 reset 0 accesses 0 writes 0 macros 0 partitions 00
    CAPTURE granted_bist_2 targets 11 test_mode 1 reset 0 accesses 8 writes 8 macros 8 partitions 04
    CAPTURE not_granted targets 0 test_mode 1 reset 0 accesses 17 writes 11 macros 17 partitions ff
    CAPTURE partition_reset_bist targets 3fe test_mode 1 reset 0 accesses 0 writes 0 macros 0 partitions 00
    SRAM shift accesses 0 writes 0
    SCAN SHIFT PASS

.. list-table:: SRAMs accessed at the capture edge
   :header-rows: 1

   * - Pattern loads
     - Top, 64 macros
     - Partition alone, 8 macros
   * - ``granted`` 1 (partition: ``test_mode`` high), ``active`` 0
     - 0
     - 0
   * - the same with ``active`` 1 in one partition
     - 8, all in partition 2
     - 8
   * - ``granted`` 0 (partition: ``test_mode`` low), ``active`` 0
     - 17, in every partition, 11 writes (reported only)
     - 3, 1 write (reported only)
   * - the partitions' reset 1 and every ``active`` 1
     - 0
     - 0
   * - shift, all patterns
     - 0
     - 0

The top's build took 406 s and its run 7 s, on one thread. A copy of the
partition netlist with the chip enable and clock gate enable of
``g_bank[2].u_bank.g_sram[1]`` tied high fails with 6,198 accesses in
shift, 4,425 of them writes.

Outcome
-------

The specification states the four rows under SRAMs in scan test, and
ATPG must load ``granted`` with 1 and every ``active`` with 0, or the
partitions' reset with 1, to keep the SRAMs untouched in capture. The
outcome with ``granted`` 0 follows the rest of the pattern and is not
judged. Not checked: more than one capture edge, and capture with
``test_mode`` low at the top's pins.
