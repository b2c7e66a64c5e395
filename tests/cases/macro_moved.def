VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pfu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 193968 120960 ) ;
COMPONENTS 16 ;
    - u_fault_queue.u_half0.u_ram fakeram7_128x64 + FIXED ( 160488 2160 ) FN ;
    - u_fault_queue.u_half1.u_ram fakeram7_128x64 + FIXED ( 160488 24720 ) FN ;
    - u_residency.u_bank0.u_ram fakeram_256x128 + FIXED ( 14796 2160 ) FN ;
    - u_residency.u_bank1.u_ram fakeram_256x128 + FIXED ( 37530 2160 ) N ;
    - u_residency.u_bank2.u_ram fakeram_256x128 + FIXED ( 54378 2160 ) FN ;
    - u_residency.u_bank3.u_ram fakeram_256x128 + FIXED ( 77112 2160 ) N ;
    - u_table.u_sharer_way0.u_ram fakeram_256x64 + FIXED ( 121878 76800 ) FN ;
    - u_table.u_sharer_way1.u_ram fakeram_256x64 + FIXED ( 143640 76800 ) N ;
    - u_table.u_sharer_way2.u_ram fakeram_256x64 + FIXED ( 121878 2160 ) FN ;
    - u_table.u_sharer_way3.u_ram fakeram_256x64 + FIXED ( 143640 2160 ) N ;
    - u_table.u_tag_way0.u_ram fakeram7_256x34 + FIXED ( 98874 76800 ) FN ;
    - u_table.u_tag_way1.u_ram fakeram7_256x34 + FIXED ( 112860 78960 ) N ;
    - u_table.u_tag_way2.u_ram fakeram7_256x34 + FIXED ( 98874 2160 ) FN ;
    - u_table.u_tag_way3.u_ram fakeram7_256x34 + FIXED ( 112806 2160 ) N ;
    - u_waiter_queue.u_bank0.u_ram fakeram7_256x32 + FIXED ( 160488 76800 ) FN ;
    - u_waiter_queue.u_bank1.u_ram fakeram7_256x32 + FIXED ( 173880 76800 ) N ;
END COMPONENTS
END DESIGN
