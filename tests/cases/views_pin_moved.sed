# status[3] moved one pad up, onto the pad of spi_sclk
/PIN status\[3\]/,/END status\[3\]/s/RECT  2975 1455 3045 1525 ;/RECT  2975 1548 3045 1618 ;/
