# Turns calibration bank 3 in the south row from MX (DEF FS) to R0 (DEF N), so that its pins face the die edge
/^ *- [^ ]*u_cal3[^ ]* RM_IHPSG13_1P_1024x64_c2_bm_bist /s/) FS /) N /
