VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vault_pair ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 58590 124200 ) ;
COMPONENTS 4 ;
    - u_port0.u_queue.g_macro\[0\].u_macro fakeregfile_64x64 + FIXED ( 540 576 ) FN ;
    - u_port0.u_queue.g_macro\[1\].u_macro fakeregfile_64x64 + FIXED ( 540 56736 ) FN ;
    - u_port1.u_queue.g_macro\[0\].u_macro fakeregfile_64x64 + FIXED ( 49690 576 ) N ;
    - u_port1.u_queue.g_macro\[1\].u_macro fakeregfile_64x64 + FIXED ( 49690 56736 ) N ;
END COMPONENTS
END DESIGN
