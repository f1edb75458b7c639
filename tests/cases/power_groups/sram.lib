/* ============================================================================
 *  sram.lib    Two-port memory view for the power table tests
 * ============================================================================ */

library (test_sram_lib) {
    time_unit : "1ns" ;
    voltage_unit : "1V" ;
    capacitive_load_unit (1, pF) ;
    leakage_power_unit : "1mW" ;
    nom_voltage : 1.8 ;
    cell (test_sram_32x64_8) {
        memory () {
            type : ram ;
            address_width : 6 ;
            word_width : 32 ;
        }
        pin (clk0) {
            clock : true ;
            direction : input ;
            capacitance : 0.005 ;
            internal_power () {
                when : "!csb0" ;
                rise_power (scalar) {
                    values ("10.0") ;
                }
                fall_power (scalar) {
                    values ("10.0") ;
                }
            }
            internal_power () {
                when : "csb0" ;
                rise_power (scalar) {
                    values ("10.0") ;
                }
                fall_power (scalar) {
                    values ("10.0") ;
                }
            }
        }
        pin (clk1) {
            clock : true ;
            direction : input ;
            capacitance : 0.005 ;
            internal_power () {
                rise_power (scalar) {
                    values ("10.0") ;
                }
                fall_power (scalar) {
                    values ("10.0") ;
                }
            }
        }
        pin (csb0) {
            direction : input ;
            capacitance : 0.002 ;
        }
        pin (csb1) {
            direction : input ;
            capacitance : 0.002 ;
        }
    }
}
