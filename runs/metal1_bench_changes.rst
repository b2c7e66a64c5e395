Bench changes of metal revision 1
=================================

Metal revision 1 adds ``CONTROL.resident_off`` (bit 1) and reads 1 in ``REVISION`` bits 23:16. Its bench is the bench of release 1.2 with ``eco/metal1_bench.patch`` for the base and ``eco/metal1_range.patch`` for the range, each applied after ``eco/metal1.patch`` (RTL and model). The committed ``tb/`` is unchanged. Existing checks change only where they read ``REVISION`` or write or read ``CONTROL``. The fault record check of a mapped page also reads the bench's record of ``CONTROL``, because a mapped page faults by design while the bit is set.

Line numbers are those of ``tb/pfu_tb.sv`` before the bench patch, that is the committed file for the base and the file after ``eco/range.patch`` for the range.

Changed checks
--------------

.. list-table::
   :header-rows: 1
   :widths: 8 8 42 42

   * - base
     - range
     - before
     - after
   * - 729, 730
     - 854, 855
     - ``if (resident_certain(page, accepted, edge_number)) error("fault record of page ... that is mapped, home and in the window")``
     - the same error only when ``resident_off_seen(accepted, edge_number) == 2'b01`` (the bit surely clear from acceptance to the record). With the bit surely set the record is counted in ``resident_off_faults``, and for a lookup in flight across a write either outcome stands
   * - 1481
     - 1700
     - ``if (write && address == REG_CONTROL)``
     - ``if (write && address == REG_CONTROL) begin``, which also calls ``resident_off_begin(cycle, data[1])`` at the start of the write
   * - 1557, 1558
     - 1781, 1782
     - ``revision[31:16] !== '0`` in the start-up check of ``REVISION`` (``value`` in the range), and its message
     - ``revision[23:16] !== 8'd1 || revision[31:24] !== '0``, with ``metal revision 1`` added to the message
   * - 2702
     - 3059, 3092
     - ``apb_expect(REG_REVISION, {16'd0, 8'(tracker_slots), 8'd0})`` (``8'(revision)`` in the range)
     - ``apb_expect(REG_REVISION, {8'd0, 8'd1, 8'(tracker_slots), 8'd0})`` (``8'(revision)`` in the range)
   * - 3350, 3377
     - 3789, 3816
     - as 2702
     - as 2702
   * - 3365
     - 3804
     - ``apb_expect(REG_CONTROL, 32'd0)`` after the write of 0xFFFF_FFFE
     - ``apb_expect(REG_CONTROL, 32'd2)``
   * - 3385
     - 3824
     - ``apb_expect(REG_CONTROL, 32'd0)`` after the writes outside the map
     - ``apb_expect(REG_CONTROL, 32'd2)``

Lines added inside existing code
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 8 8 84

   * - base
     - range
     - added
   * - after 852
     - after 1021
     - in ``receive_replay``, an error for a resident replay of a miss looked up with the bit surely set, and a count of resident replays for lookups in flight across a write
   * - after 1054
     - after 1273
     - in the reset bookkeeping of ``sample_edge``, ``resident_off_writes.delete()``, since the core reset clears the bit
   * - after 1472
     - after 1691
     - in ``apb_bookkeeping`` for a write of ``CONTROL``, ``resident_off_end(!apb_result_error)``, which closes the write's span and drops a refused write

Run selection
-------------

These lines select runs and check no behaviour.

.. list-table::
   :header-rows: 1
   :widths: 8 8 84

   * - base
     - range
     - change
   * - 3650 to 3656
     - 
     - The run's ``+test`` may chain runs of metal revision 1 ahead of one run of release 1.2 (``split_chain``). The check of the name (3651, 3652) also takes the new names, and ``started`` is set once the leading runs have ended.
   * - 
     - 114, 5189, 5194
     - ``test_names`` and both checks of the name take the seven new runs.

Model tests
-----------

``eco/metal1.patch`` changes two existing lines of ``model/test_pfu_model.py``, both reads of ``REVISION``.

===== =========================================================== ====================================================================
line  before                                                      after
===== =========================================================== ====================================================================
359   ``assert pfu.apb_read(0x000) == (16 << 8, True)``           ``assert pfu.apb_read(0x000) == (1 << 16 | 16 << 8, True)``
504   ``assert pfu.apb_read(0x000) == (16 << 8 | 1, True)``       ``assert pfu.apb_read(0x000) == (1 << 16 | 16 << 8 | 1, True)``
===== =========================================================== ====================================================================
