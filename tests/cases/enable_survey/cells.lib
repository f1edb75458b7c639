/* ============================================================================
 *  cells.lib    Small cell views for the enable survey tests
 * ============================================================================ */

library (survey_cells) {
    time_unit : "1ns" ;
    voltage_unit : "1V" ;
    capacitive_load_unit (1, pf) ;
    nom_voltage : 1.8 ;
    cell (tc_dff) {
        ff (IQ, IQ_N) {
            clocked_on : "CLK" ;
            next_state : "D" ;
        }
        pin (CLK) {
            direction : input ;
            clock : true ;
            capacitance : 0.002 ;
        }
        pin (D) {
            direction : input ;
            capacitance : 0.002 ;
        }
        pin (Q) {
            direction : output ;
            function : "IQ" ;
        }
    }
    cell (tc_gate) {
        clock_gating_integrated_cell : "latch_posedge_precontrol" ;
        pin (CLK) {
            direction : input ;
            clock : true ;
            clock_gate_clock_pin : true ;
            capacitance : 0.004 ;
        }
        pin (GATE) {
            direction : input ;
            clock_gate_enable_pin : true ;
            capacitance : 0.002 ;
        }
        pin (SCE) {
            direction : input ;
            capacitance : 0.002 ;
        }
        pin (GCLK) {
            direction : output ;
            clock_gate_out_pin : true ;
        }
    }
    cell (tc_mux2) {
        pin (A0) {
            direction : input ;
            capacitance : 0.002 ;
        }
        pin (A1) {
            direction : input ;
            capacitance : 0.002 ;
        }
        pin (S) {
            direction : input ;
            capacitance : 0.004 ;
        }
        pin (X) {
            direction : output ;
            function : "(A0&!S) | (A1&S)" ;
        }
    }
    cell (tc_ao22) {
        pin (A1) {
            direction : input ;
            capacitance : 0.002 ;
        }
        pin (A2) {
            direction : input ;
            capacitance : 0.002 ;
        }
        pin (B1) {
            direction : input ;
            capacitance : 0.002 ;
        }
        pin (B2) {
            direction : input ;
            capacitance : 0.002 ;
        }
        pin (X) {
            direction : output ;
            function : "(A1&A2) | (B1&B2)" ;
        }
    }
    cell (tc_or2) {
        pin (A) {
            direction : input ;
            capacitance : 0.002 ;
        }
        pin (B) {
            direction : input ;
            capacitance : 0.002 ;
        }
        pin (X) {
            direction : output ;
            function : "A | B" ;
        }
    }
    cell (tc_and2) {
        pin (A) {
            direction : input ;
            capacitance : 0.002 ;
        }
        pin (B) {
            direction : input ;
            capacitance : 0.002 ;
        }
        pin (X) {
            direction : output ;
            function : "A & B" ;
        }
    }
    cell (tc_xor2) {
        pin (A) {
            direction : input ;
            capacitance : 0.002 ;
        }
        pin (B) {
            direction : input ;
            capacitance : 0.002 ;
        }
        pin (X) {
            direction : output ;
            function : "(A&!B) | (!A&B)" ;
        }
    }
    cell (tc_inv) {
        pin (A) {
            direction : input ;
            capacitance : 0.002 ;
        }
        pin (Y) {
            direction : output ;
            function : "!A" ;
        }
    }
    cell (tc_clkbuf) {
        pin (A) {
            direction : input ;
            capacitance : 0.004 ;
        }
        pin (X) {
            direction : output ;
            function : "A" ;
        }
    }
}
