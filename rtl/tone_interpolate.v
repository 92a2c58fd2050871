// LTF reference removal and odd-tone interpolation
module tone_interpolate (
    input two_times,
    input [1:0] position,
    input first_word,
    input last_word,
    input signed [15:0] own_i,
    input signed [15:0] own_q,
    input [3:0] own_role,
    input signed [15:0] ahead_i,
    input signed [15:0] ahead_q,
    input [3:0] ahead_role,
    input signed [15:0] behind_i,
    input signed [15:0] behind_q,
    input [3:0] behind_role,
    input signed [15:0] wrap_i,
    input signed [15:0] wrap_q,
    input [3:0] wrap_role,
    input signed [15:0] nyquist_i,
    input signed [15:0] nyquist_q,
    input [3:0] nyquist_role,
    output reg signed [17:0] h_i,
    output reg signed [17:0] h_q
);

    // Pick the even neighbours of an odd tone
    // Tone 2w+1 (position 2) finds tone 2w two places behind and tone 2w+2 two places ahead.
    // Tone N-2w-1 (position 3) finds them the other way round, and in word 0 its upper
    // neighbour is tone 0, three places behind. Tone N/2 stands in past the last word.
    reg signed [15:0] lower_i;
    reg signed [15:0] lower_q;
    reg [3:0] lower_role;
    reg signed [15:0] upper_i;
    reg signed [15:0] upper_q;
    reg [3:0] upper_role;

    always @(*) begin
        if (position[0]) begin
            lower_i = last_word ? nyquist_i : ahead_i;
            lower_q = last_word ? nyquist_q : ahead_q;
            lower_role = last_word ? nyquist_role : ahead_role;
            upper_i = first_word ? wrap_i : behind_i;
            upper_q = first_word ? wrap_q : behind_q;
            upper_role = first_word ? wrap_role : behind_role;
        end else begin
            lower_i = behind_i;
            lower_q = behind_q;
            lower_role = behind_role;
            upper_i = last_word ? nyquist_i : ahead_i;
            upper_q = last_word ? nyquist_q : ahead_q;
            upper_role = last_word ? nyquist_role : ahead_role;
        end
    end

    // Decide which values are usable
    wire interpolating = two_times & position[1];
    wire lower_usable = lower_role[0] & ~own_role[3];
    wire upper_usable = upper_role[0] & ~upper_role[3];
    wire use_first = interpolating ? lower_usable : own_role[0];
    wire use_second = interpolating & upper_usable;
    wire usable = own_role[0] & (use_first | use_second);

    // Remove the reference sign
    wire signed [16:0] first_i = interpolating ? {lower_i[15], lower_i} : {own_i[15], own_i};
    wire signed [16:0] first_q = interpolating ? {lower_q[15], lower_q} : {own_q[15], own_q};
    wire signed [16:0] second_i = {upper_i[15], upper_i};
    wire signed [16:0] second_q = {upper_q[15], upper_q};
    wire first_negate = interpolating ? lower_role[1] : own_role[1];
    wire signed [16:0] first_term_i = use_first ? (first_negate ? -first_i : first_i) : 17'sd0;
    wire signed [16:0] first_term_q = use_first ? (first_negate ? -first_q : first_q) : 17'sd0;
    wire signed [16:0] second_term_i = use_second ? (upper_role[1] ? -second_i : second_i) : 17'sd0;
    wire signed [16:0] second_term_q = use_second ? (upper_role[1] ? -second_q : second_q) : 17'sd0;

    // Sum both, or double the one, so the result is twice H
    wire signed [17:0] total_i = first_term_i + second_term_i;
    wire signed [17:0] total_q = first_term_q + second_term_q;

    always @(*) begin
        if (!usable) begin
            h_i = 18'sd0;
            h_q = 18'sd0;
        end else if (use_first && use_second) begin
            h_i = total_i;
            h_q = total_q;
        end else begin
            h_i = total_i <<< 1;
            h_q = total_q <<< 1;
        end
    end

endmodule
