Mutants at commit 1b18279
=========================

The mutant check ran in the CI rehearsal of commit 1b18279 (``signoff run --only lock,design,bench,mutants``). It
passed: 28 of 30 mutants caught over all modules (93%, at least 85% needed) and 16 of 20 in control logic (80%, at
least 70% needed; one more proved equivalent and replaced). The survivors, as the tool printed them:

.. code-block:: text

   survivor 26 (all): rtl/lbuf_arb.sv:107: u_core.u_vid_in.write_valid stuck at 1 in 'write_valid && write_select[b]', in the logic of u_core.u_lbuf.u_arb.grant_address
   survivor 28 (all): rtl/tile_cache.sv:78: u_core.u_sample_path.u_tile_cache.tag_valid is never reset
   survivor 91 (control): rtl/mbist.sv:73: u_core.u_lbuf.u_mbist.second_op stuck at 1 in '(element == 3'd0) || second_op', in the logic of u_core.u_lbuf.u_mbist.op_write
   survivor 92 (control): rtl/tile_cache.sv:89: u_core.u_sample_path.u_tile_cache.load_valid inverted as the condition of 'end else if (load_valid) begin', in the logic of u_core.u_sample_path.u_tile_cache.tag_valid
   survivor 93 (control): rtl/lbuf_bank.sv:66: u_core.u_lbuf.g_bank[6].u_bank.bist_write_port stuck at 1
   survivor 102 (control): rtl/spi_regs.sv:191: bit 12 of 'missed_count + 16'd1' stuck at 0 in 'missed_count <= missed_count + 16'd1;', in the logic of u_core.u_spi_regs.missed_count

Why no port shows them, as far as the bench's author could find: 26 changes only the address of a bank that is not
enabled; 28 and 92 differ only before a slot's first fill after reset, and every slot is filled within a few cycles
while nothing is drawn until LOCKED, four mirror periods later; 91 and 93 change BIST operations whose outcome in a
fault-free macro is the same; 102 needs 4,096 missed pulses, against about 28 in the run that makes them on
purpose. Four earlier survivors (MISSED_COUNT never counting, the stand-in row, the march length and vsync edge
detection) got checks in the bench and are caught.
