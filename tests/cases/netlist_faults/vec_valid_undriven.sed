# The vec_valid register's data input left open in the netlist, so that it holds X after reset
# expect: vec_valid is x
/u_vector_out\.vec_valid\$_/,/;/ s/\.D([^)]*)/.D()/
