# Bit 2 of the drain count stuck at 1, so BIST ends two cycles after its last read instead of six
# and the fail flags miss the reads of the candidate memory's last three words
# file: rtl/me_mbist.sv
# args: +sram_fault=u_cand +sram_fault_word=255 +sram_fault_after=5
# expect: failing macros none, expected u_cand
s/drain <= drain \+ 3'd1;/drain <= (drain | 3'b100) + 3'd1;/;
s/if \(drain == 3'\(DRAIN_CYCLES - 1\)\)/if ((drain | 3'b100) == 3'(DRAIN_CYCLES - 1))/;
