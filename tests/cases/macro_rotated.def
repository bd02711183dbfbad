# Bank 3 macro 0 placed R0 instead of MY: the macros check must fail.
# python3 scripts/check_floorplan.py --only macros tests/cases/macro_rotated.def
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vte ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 352350 191700 ) ;

COMPONENTS 32 ;
    - u_trace_buffer.g_bank\[0\].g_macro\[0\].u_sram.u_macro fakeram_256x64 + FIXED ( 2052 14304 ) FN ;
    - u_trace_buffer.g_bank\[0\].g_macro\[1\].u_sram.u_macro fakeram_256x64 + FIXED ( 28856 14304 ) N ;
    - u_trace_buffer.g_bank\[0\].g_macro\[2\].u_sram.u_macro fakeram_256x64 + FIXED ( 2052 56304 ) FN ;
    - u_trace_buffer.g_bank\[0\].g_macro\[3\].u_sram.u_macro fakeram_256x64 + FIXED ( 28856 56304 ) N ;
    - u_trace_buffer.g_bank\[1\].g_macro\[0\].u_sram.u_macro fakeram_256x64 + FIXED ( 45576 14304 ) FN ;
    - u_trace_buffer.g_bank\[1\].g_macro\[1\].u_sram.u_macro fakeram_256x64 + FIXED ( 72380 14304 ) N ;
    - u_trace_buffer.g_bank\[1\].g_macro\[2\].u_sram.u_macro fakeram_256x64 + FIXED ( 45576 56304 ) FN ;
    - u_trace_buffer.g_bank\[1\].g_macro\[3\].u_sram.u_macro fakeram_256x64 + FIXED ( 72380 56304 ) N ;
    - u_trace_buffer.g_bank\[2\].g_macro\[0\].u_sram.u_macro fakeram_256x64 + FIXED ( 89100 14304 ) FN ;
    - u_trace_buffer.g_bank\[2\].g_macro\[1\].u_sram.u_macro fakeram_256x64 + FIXED ( 115904 14304 ) N ;
    - u_trace_buffer.g_bank\[2\].g_macro\[2\].u_sram.u_macro fakeram_256x64 + FIXED ( 89100 56304 ) FN ;
    - u_trace_buffer.g_bank\[2\].g_macro\[3\].u_sram.u_macro fakeram_256x64 + FIXED ( 115904 56304 ) N ;
    - u_trace_buffer.g_bank\[3\].g_macro\[0\].u_sram.u_macro fakeram_256x64 + FIXED ( 132624 14304 ) N ;
    - u_trace_buffer.g_bank\[3\].g_macro\[1\].u_sram.u_macro fakeram_256x64 + FIXED ( 159428 14304 ) N ;
    - u_trace_buffer.g_bank\[3\].g_macro\[2\].u_sram.u_macro fakeram_256x64 + FIXED ( 132624 56304 ) FN ;
    - u_trace_buffer.g_bank\[3\].g_macro\[3\].u_sram.u_macro fakeram_256x64 + FIXED ( 159428 56304 ) N ;
    - u_trace_buffer.g_bank\[4\].g_macro\[0\].u_sram.u_macro fakeram_256x64 + FIXED ( 176148 14304 ) FN ;
    - u_trace_buffer.g_bank\[4\].g_macro\[1\].u_sram.u_macro fakeram_256x64 + FIXED ( 202952 14304 ) N ;
    - u_trace_buffer.g_bank\[4\].g_macro\[2\].u_sram.u_macro fakeram_256x64 + FIXED ( 176148 56304 ) FN ;
    - u_trace_buffer.g_bank\[4\].g_macro\[3\].u_sram.u_macro fakeram_256x64 + FIXED ( 202952 56304 ) N ;
    - u_trace_buffer.g_bank\[5\].g_macro\[0\].u_sram.u_macro fakeram_256x64 + FIXED ( 219672 14304 ) FN ;
    - u_trace_buffer.g_bank\[5\].g_macro\[1\].u_sram.u_macro fakeram_256x64 + FIXED ( 246476 14304 ) N ;
    - u_trace_buffer.g_bank\[5\].g_macro\[2\].u_sram.u_macro fakeram_256x64 + FIXED ( 219672 56304 ) FN ;
    - u_trace_buffer.g_bank\[5\].g_macro\[3\].u_sram.u_macro fakeram_256x64 + FIXED ( 246476 56304 ) N ;
    - u_trace_buffer.g_bank\[6\].g_macro\[0\].u_sram.u_macro fakeram_256x64 + FIXED ( 263196 14304 ) FN ;
    - u_trace_buffer.g_bank\[6\].g_macro\[1\].u_sram.u_macro fakeram_256x64 + FIXED ( 290000 14304 ) N ;
    - u_trace_buffer.g_bank\[6\].g_macro\[2\].u_sram.u_macro fakeram_256x64 + FIXED ( 263196 56304 ) FN ;
    - u_trace_buffer.g_bank\[6\].g_macro\[3\].u_sram.u_macro fakeram_256x64 + FIXED ( 290000 56304 ) N ;
    - u_trace_buffer.g_bank\[7\].g_macro\[0\].u_sram.u_macro fakeram_256x64 + FIXED ( 306720 14304 ) FN ;
    - u_trace_buffer.g_bank\[7\].g_macro\[1\].u_sram.u_macro fakeram_256x64 + FIXED ( 333524 14304 ) N ;
    - u_trace_buffer.g_bank\[7\].g_macro\[2\].u_sram.u_macro fakeram_256x64 + FIXED ( 306720 56304 ) FN ;
    - u_trace_buffer.g_bank\[7\].g_macro\[3\].u_sram.u_macro fakeram_256x64 + FIXED ( 333524 56304 ) N ;
END COMPONENTS

END DESIGN
