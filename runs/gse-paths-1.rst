Worst placed paths and the RTL changes they called for
=======================================================

The globally placed database of gse-gplace-1 (RTL of commit 99d9f4d, LANES 2) was taken through repair_design alone
and timed at SS with the grade, placement parasitics and ideal clocks, with scan_en held low. Worst slack by unit,
register to register::

    UNIT u_coalescer.*   -504.44 (VIOLATED)
    UNIT u_addr_gen.*    -409.89 (VIOLATED)
    UNIT u_assembly.*    -333.17 (VIOLATED)   from scan_mode
    UNIT u_wcb.*         -304.98 (VIOLATED)
    UNIT u_host_if.*     -182.48 (VIOLATED)   from scan_mode
    UNIT u_desc_queue.*   -89.27 (VIOLATED)   from scan_mode
    UNIT u_index_fetch.*  -87.25 (VIOLATED)   from scan_mode
    UNIT u_read_path.*     -6.26 (VIOLATED)

Causes and fixes:

- Rank selector (request_line[2] to request_line[7], 23 cells): the pick that assumes a grant ranked the row-hit
  bits after the grant's update, so the presented request's bank and row were compared with all 32 entries inside
  the pick. Both picks now rank the row-hit bits as they stand at the start of the cycle, and the update is still
  written in the same cycle (commit 869465b).
- Write-combine victim (entry_valid[4] to victim_line[3], 1,491 ps arrival): the round-robin search over 64 lines
  and the 64-way line multiplexer were one cycle. The victim is now picked in one cycle and its line taken in the
  next, and dropped if its line is reallocated in between.
- addr_gen (last_bundle to out_waddr[32]): a 34-bit adder mapped as a ripple of MAJ cells. Setup repair resized it
  to +5 ps in gse-place-3, so the synthesis adder mapping was left as it is.
- Paths from scan_mode: the reset bypass in gse_reset_sync makes scan_mode reach every synchronous reset. Sign-off
  holds it constant in both modes, so the flow now holds it low for setup repair.

After these changes, gse-place-3 met setup at +2.97 ps.

Not checked: these paths are before clock tree synthesis; the SRAM timing rests on typical-only views.
