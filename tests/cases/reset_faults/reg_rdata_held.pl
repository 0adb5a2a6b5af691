# Read data that is held after the acknowledge instead of returning to 0
# file: rtl/me_reg_port.sv
# expect: without reg_ack
s/(end else begin\s+reg_rdata <= )32'd0;/${1}reg_rdata;/;
