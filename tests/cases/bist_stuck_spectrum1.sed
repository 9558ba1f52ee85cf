# Bit 47 of the BIST write data of spectrum macro 1 (columns 256 to 511) is tied low (fail bit 19).
/u_core\.u_spectrum\.g_macro\[1\]\.u_ram\.u_macro  (/,/;/s/\.A_BIST_DIN({[^,]*,/.A_BIST_DIN({1'b0,/
