/\\u_ahb_slave\.request\$_DFF[A-Z0-9_]* /,/;/ s/\.RESET_B([^)]*)/.RESET_B(1'b1)/
