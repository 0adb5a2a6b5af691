# Reset of vec_valid that takes effect only while vec_ready is high, the hazard
# of a flop behind a clock gate that the reset does not open
# file: rtl/me_vector_out.sv
# expect: vec_valid is x
s/if \(rst\)( begin\s+vec_valid <= 1'b0;)/if (rst && vec_ready)$1/;
