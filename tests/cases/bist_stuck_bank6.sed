# Bit 31 of the BIST write data of bank 6, buffer 1 is tied low, a stuck-at-0 that the march must find (fail bit 13).
/u_core\.g_upper\.u_bank6\.u_buf1\.u_macro  (/,/;/s/\.A_BIST_DIN({[^,]*,/.A_BIST_DIN({1'b0,/
