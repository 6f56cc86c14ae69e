// ----------------------------------------------------------------------------
// tb_case_reader.vh  Case file reader shared by the case benches
// ----------------------------------------------------------------------------

    // ========================================================================
    // Case text
    // ========================================================================

    localparam CASE_LINES  = 128;
    localparam CASE_TOKENS = 16;

    reg  [8*256-1:0] case_text   [0:CASE_LINES-1];
    integer          case_length [0:CASE_LINES-1];
    integer          case_total;
    integer          case_next_line;

    reg  [8*256-1:0] case_line;
    reg  [8*64-1:0]  case_token [0:CASE_TOKENS-1];
    integer          case_count;
    reg              case_overflow;

    // splits case_line, right-justified as $fgets leaves it, at blanks
    task case_tokenize(input integer length);
        integer    i;
        integer    size;
        reg [7:0]  ch;
        reg        in_word;
        begin
            case_count    = 0;
            case_overflow = 1'b0;
            in_word       = 1'b0;
            size          = 0;
            for (i = 0; i < CASE_TOKENS; i = i + 1) case_token[i] = 0;
            for (i = length - 1; i >= 0; i = i - 1) begin
                ch = case_line[8*i +: 8];
                if (ch == " " || ch == 8'h09 || ch == 8'h0A || ch == 8'h0D || ch == 8'h00) begin
                    if (in_word) case_count = case_count + 1;
                    in_word = 1'b0;
                    size    = 0;
                end else if (case_count < CASE_TOKENS) begin
                    case_token[case_count] = {case_token[case_count][8*63-1:0], ch};
                    in_word = 1'b1;
                    size    = size + 1;
                    if (size > 64) case_overflow = 1'b1;
                end else
                    case_overflow = 1'b1;
            end
            if (in_word && case_count < CASE_TOKENS) case_count = case_count + 1;
        end
    endtask

    // value of key=value among the tokens from index first on, or 0
    function [8*64-1:0] case_argument(input [8*64-1:0] key, input integer first);
        integer    t;
        integer    i;
        integer    split;
        reg [8*64-1:0] word;
        begin
            case_argument = 0;
            for (t = first; t < case_count; t = t + 1) begin
                word = case_token[t];
                split = -1;
                for (i = 63; i >= 0; i = i - 1)
                    if (split < 0 && word[8*i +: 8] == "=") split = i;
                if (split >= 0 && (word >> (8 * (split + 1))) == key)
                    case_argument = word & ((({8*64{1'b0}} | 1'b1) << (8 * split)) - 1);
            end
        end
    endfunction

    function integer case_number(input [8*64-1:0] text);
        integer i;
        begin
            case_number = 0;
            for (i = 63; i >= 0; i = i - 1)
                if (text[8*i +: 8] >= "0" && text[8*i +: 8] <= "9")
                    case_number = case_number * 10 + (text[8*i +: 8] - "0");
        end
    endfunction

    // true when line n has a word and does not begin with #
    function case_meaningful(input integer n);
        integer   i;
        reg       found;
        reg [7:0] ch;
        begin
            case_meaningful = 1'b0;
            found = 1'b0;
            for (i = case_length[n] - 1; i >= 0; i = i - 1) begin
                ch = case_text[n][8*i +: 8];
                if (!found && ch != " " && ch != 8'h09) begin
                    found = 1'b1;
                    case_meaningful = ch != "#";
                end
            end
        end
    endfunction

    // ========================================================================
    // Loading
    // ========================================================================

    // Every line is kept, with its line end and trailing blanks removed, so
    // entry n is line n + 1 of the file. A file or line that does not fit, or
    // a line that the tokenizer would cut, is returned as a problem instead
    // of being shortened, so a bench never runs part of a case.
    task case_load(input [8*256-1:0] file_name, output [8*80-1:0] problem);
        integer          handle;
        integer          length;
        reg [8*256-1:0]  text;
        begin
            problem        = 0;
            case_total     = 0;
            case_next_line = 0;
            handle = $fopen(file_name, "r");
            if (handle == 0)
                problem = "cannot open the case file";
            while (handle != 0 && problem == 0 && !$feof(handle)) begin
                text   = 0;
                length = $fgets(text, handle);
                if (length > 0 && text[7:0] != 8'h0A && !$feof(handle))
                    $sformat(problem, "line %0d of the case file is longer than 255 characters",
                             case_total + 1);
                else if (length > 0 && case_total == CASE_LINES)
                    $sformat(problem, "the case file has more than %0d lines", CASE_LINES);
                else if (length > 0) begin
                    while (length > 0 && (text[7:0] == 8'h0A || text[7:0] == 8'h0D ||
                                          text[7:0] == " " || text[7:0] == 8'h09)) begin
                        text   = text >> 8;
                        length = length - 1;
                    end
                    case_text[case_total]   = text;
                    case_length[case_total] = length;
                    case_line = text;
                    case_tokenize(length);
                    if (case_meaningful(case_total) && case_overflow &&
                        case_token[0] != "model:" && case_token[0] != "rule:")
                        $sformat(problem, "line %0d of the case file has over %0d words or a word over 64 characters",
                                 case_total + 1, CASE_TOKENS);
                    case_total = case_total + 1;
                end
            end
            if (handle != 0) $fclose(handle);
        end
    endtask

    // Next step, expect or level line after the last one taken, or 0 after
    // the end of the file. A bench that runs a case as a fixed script compares
    // each line it takes with its own.
    task case_next(output [8*256-1:0] text);
        begin
            text = 0;
            while (text == 0 && case_next_line < case_total) begin
                if (case_meaningful(case_next_line)) begin
                    case_line = case_text[case_next_line];
                    case_tokenize(case_length[case_next_line]);
                    if (case_token[0] != "model:" && case_token[0] != "rule:")
                        text = case_text[case_next_line];
                end
                case_next_line = case_next_line + 1;
            end
        end
    endtask
