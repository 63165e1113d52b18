# Case for scripts/def_wire_ends.py (scripts/ci.sh): net a ends in a redundant
# zero-extension point that is dropped; b (extension 0 before it) and c (20 nm
# past the end) are kept. This copy has a point with four values and must be refused.
VERSION 5.8 ;
DESIGN wire_ends ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
NETS 3 ;
    - a ( u1 A ) ( u2 Y )
      + ROUTED M2 ( 1000 1800 ) ( 1200 * ) VIA23 ( * 2000 ) VIA23 ( 1500 * )
     ( 1503 * 0 0 )
      NEW M3 ( 1200 1800 ) ( * 1900 ) ;
    - b ( u3 A ) ( u4 Y )
      + ROUTED M2 ( 3000 1800 ) ( 3200 * 0 ) ( 3203 * 0 ) ;
    - c ( u5 A ) ( u6 Y )
      + ROUTED M2 ( 5000 1800 ) ( 5300 * ) ( 5320 * 0 ) ;
END NETS
END DESIGN
