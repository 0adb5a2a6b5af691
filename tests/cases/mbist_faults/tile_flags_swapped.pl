# Fail flags of the two bank 0 tile macros crossed at the top
# file: rtl/mikkeli_me.sv
# args: +sram_fault=u_tile0a
# expect: failing macros u_tile0b, expected u_tile0a
s/\.bist_error\(bist_error\[0\]\)/.bist_error(bist_error[@])/;
s/\.bist_error\(bist_error\[1\]\)/.bist_error(bist_error[0])/;
s/\.bist_error\(bist_error\[@\]\)/.bist_error(bist_error[1])/;
